"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [--edit CASE.json]
"""
import argparse
import json
import pathlib
import re
import sys

import odb

UTILIZATION = (0.40, 0.53)  # cells and macros over the core, before the clock tree and hold repair
HALO_UM = 40.0
ROW_UM = 3.78
SIGNAL_TOP_LAYER = "Metal5"
EDGES = {
    "west": r"u_pad_(fr_clk|fr_valid|fr_data_([0-9]|1[0-5]))",
    "north": r"u_pad_(fr_data_(1[6-9]|2[0-9]|3[01])|fr_ready|fr_rclk)",
    "east": r"u_pad_(res_clk|res_valid|res_data_\d+)",
    "south": r"u_pad_(spi_\w+|rst_n|test_mode|scan_\w+)",
}
IO_SUPPLY_EDGES = ("north", "east")
BANKS = {0: ("west", "north"), 1: ("east", "north"), 2: ("west", "south"), 3: ("east", "south")}
CHAIN_HEADS = {0: "u_pad_spi_mosi", 1: "u_pad_spi_cs_n", 2: "u_pad_scan_in_0", 3: "u_pad_scan_in_1"}
CHAIN_SHARE = (0.24, 0.26)

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def apply_edits(block, dbu, path):
    """Moves, turns or re-layers objects as a test case file says, in memory only."""
    case = json.loads(pathlib.Path(path).read_text())
    for move in case.get("macros", []):
        inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.search(move["name"], inst.getName()))
        inst.setPlacementStatus("PLACED")
        inst.setOrient(move["orient"])
        inst.setLocation(int(move["x_um"] * dbu), int(move["y_um"] * dbu))
    for move in case.get("chains", []):
        move_flops(block, move["from"], move["to"], move["flops"])
    return case.get("settings", {})


def chain_flops(block, chain):
    """The scan flip-flops of a chain in shift order."""
    net = block.findITerm(f"{CHAIN_HEADS[chain]}/p2c").getNet()
    order = []
    while net:
        following = scan_readers(net)
        if len(following) != 1 or following[0] in order:
            break
        order.append(following[0])
        net = following[0].findITerm("Q").getNet()
    return order


def move_flops(block, source, target, count):
    """Re-stitches the last flip-flops of one chain onto the end of another, so that their lengths differ."""
    moved = chain_flops(block, source)[-count - 1:]
    last_target = chain_flops(block, target)[-1]
    source_tail = block.findITerm(f"u_core.u_scan_tail_{source}/A")
    target_tail = block.findITerm(f"u_core.u_scan_tail_{target}/A")
    moved_end = source_tail.getNet()
    scan_input = moved[1].findITerm("SCD")
    scan_input.disconnect()
    scan_input.connect(last_target.findITerm("Q").getNet())
    source_tail.disconnect()
    source_tail.connect(moved[0].findITerm("Q").getNet())
    target_tail.disconnect()
    target_tail.connect(moved_end)


def edge_of(box, die):
    """The die edge that a pad's box lies along."""
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def clock_group(iterm):
    """Trace a clock pin back through buffers, inverters and clock gates to a group root of wp_clock_ctrl."""
    for _ in range(32):
        net = iterm.getNet()
        driver = net.getFirstOutput() if net else None
        if not driver:
            return None
        inst = driver.getInst()
        found = re.search(r"u_clocks[./]u_root_(\d|spi)[./]", inst.getName())
        if found:
            return 0 if found.group(1) == "spi" else int(found.group(1))
        iterm = inst.findITerm("A") or inst.findITerm("CLK")
        if not iterm:
            return None
    return None


def buffered(net):
    """The ids of a net and of every net that buffers added by repair drive from it."""
    found, queue = set(), [net]
    while queue:
        current = queue.pop()
        if current.getId() in found:
            continue
        found.add(current.getId())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"sg13g2_(buf_|dlygate)", inst.getMaster().getName()) \
                    and not inst.getName().startswith("u_core.u_scan_tail"):
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output and output.getNet():
                    queue.append(output.getNet())
    return found


def scan_readers(net):
    """The scan flip-flops whose scan input a net reaches, through buffers."""
    ids = buffered(net)
    block = net.getBlock()
    return [iterm.getInst() for net_id in ids for iterm in odb.dbNet.getNet(block, net_id).getITerms()
            if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")]


def wire_top_level(wire):
    """The highest routing level that a net's wire uses."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = 0
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer:
            highest = max(highest, layer.getRoutingLevel())
    return highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--edit", help="a test case file that changes the database in memory first")
    parser.add_argument("--chains-only", action="store_true", help="only the scan chains, for a routed database")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    settings = apply_edits(block, dbu, arguments.edit) if arguments.edit else {}
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    insts = list(block.getInsts())
    if arguments.chains_only:
        check_chains(block, insts)
        print(f"check_floorplan: {len(failures)} failed")
        return 1 if failures else 0
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if inst.getMaster().isCore()]

    # DIE AND UTILIZATION
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width - height) < 1.0, f"die is square ({width:.1f} x {height:.1f} um)")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros) / dbu**2
    utilization = area / core_area
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization {100 * utilization:.1f}% within {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")

    # MACROS
    grid = db.getTech().getManufacturingGrid() if db.getTech().hasManufacturingGrid() else 1
    check(len(macros) == 10, f"{len(macros)} macros, 10 planned")
    boxes = {}
    for inst in macros:
        name = inst.getName()
        box = box_um(inst.getBBox(), dbu)
        boxes[name] = box
        x, y = inst.getLocation()
        check(x % grid == 0 and y % grid == 0, f"{name} on the manufacturing grid")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({inst.getPlacementStatus()})")
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} inside the core")
        north = (box[1] + box[3]) / 2 > (core[1] + core[3]) / 2
        wanted = "R0" if north else "MX"
        check(inst.getOrient() == wanted, f"{name} is {inst.getOrient()}, {wanted} in the {'north' if north else 'south'} half"
              " (pins toward the core's middle)")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            check(gap >= HALO_UM - 0.01, f"{first} and {second} {gap:.1f} um apart (halo {HALO_UM:.0f})")

    # Banks at the corners, counters in the east half of the central band, lists at its east end.
    for bank, (side, end) in BANKS.items():
        found = [name for name in names if re.search(rf"u_table[./]u_bank{bank}[./]", name)]
        if not found:
            check(False, f"table bank {bank} found")
            continue
        box = boxes[found[0]]
        across = box[0] - core[0] if side == "west" else core[2] - box[2]
        up = core[3] - box[3] if end == "north" else box[1] - core[1]
        check(across < ROW_UM and up < ROW_UM, f"table bank {bank} in the {end}-{side} corner")
    middle_x = (core[0] + core[2]) / 2
    counters = [boxes[name] for name in names if re.search(r"u_counters[./]u_(row|col)_(multi|single)[./]", name)]
    lists = [boxes[name] for name in names if re.search(r"u_lists[./]u_(row|col)_list[./]", name)]
    check(len(counters) == 4 and len(lists) == 2, "four counter macros and two list macros found")
    if counters and lists:
        centre = sum((box[0] + box[2]) / 2 for box in counters) / len(counters)
        check(centre > middle_x, f"counter cluster centred at x = {centre:.0f} um, east of the core's middle ({middle_x:.0f})")
        check(min(box[0] for box in lists) >= max(box[2] for box in counters) - 0.01, "lists at the cluster's east end")
    banks_low = max(box[3] for name, box in boxes.items() if re.search(r"u_bank[23][./]", name))
    banks_high = min(box[1] for name, box in boxes.items() if re.search(r"u_bank[01][./]", name))
    check(all(banks_low < box[1] and box[3] < banks_high for box in counters + lists), "counters and lists in the central band")

    # Halos: no row reaches into a macro's halo, and once cells are legalized, no cell does.
    def in_halo(item):
        return any(item[0] < box[2] + HALO_UM - 0.01 and box[0] - HALO_UM + 0.01 < item[2]
                   and item[1] < box[3] + HALO_UM - 0.01 and box[1] - HALO_UM + 0.01 < item[3] for box in boxes.values())

    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    check(not any(in_halo(row) for row in rows), f"no placement row inside a {HALO_UM:.0f} um macro halo")
    row_heights = {round(row[1] * 1000) for row in rows}
    placed = [box_um(inst.getBBox(), dbu) for inst in cells if inst.isPlaced()]
    legal = sum(round(cell[1] * 1000) in row_heights for cell in placed) >= 0.99 * max(len(placed), 1)
    if legal:
        crowded = sum(in_halo(cell) for cell in placed)
        check(crowded == 0, f"{crowded} cells inside a {HALO_UM:.0f} um macro halo")
    else:
        print("note  cells are not legalized yet, so only the rows are held to the halos")

    # SUPPLY PINS
    loose = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in insts for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and (not iterm.getNet() or iterm.getNet().getSigType() != iterm.getSigType())]
    check(not loose, f"{len(loose)} supply pins off their supply net{', such as ' + ', '.join(loose[:3]) if loose else ''}")

    # PADS
    pads = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    check(len(pads) == 84, f"{len(pads)} pads, 84 planned")
    supply = {edge: 0 for edge in EDGES}
    io_supply = {edge: 0 for edge in EDGES}
    for inst in pads:
        name, master = inst.getName(), inst.getMaster().getName()
        edge = edge_of(box_um(inst.getBBox(), dbu), die)
        if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            supply[edge] += 1
        elif master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            io_supply[edge] += 1
        else:
            wanted = next((side for side, pattern in EDGES.items() if re.fullmatch(pattern, name)), None)
            check(edge == wanted, f"{name} on the {edge} edge, planned {wanted}")
    check(all(count == 3 for count in supply.values()), f"core supply pads per edge {supply}, three planned")
    check(all(io_supply[edge] == (2 if edge in IO_SUPPLY_EDGES else 0) for edge in EDGES),
          f"IO supply pads per edge {io_supply}, a pair on north and east")

    # ROUTING LAYERS
    top = settings.get("signal_top_layer")
    if top is None:
        found = re.findall(r"set_routing_layers\s+-signal\s+\w+-(\w+)", "".join(path.read_text() for path in sorted(pathlib.Path("flow").glob("*.tcl"))))
        top = max(found, key=lambda layer: db.getTech().findLayer(layer).getRoutingLevel()) if found else None
    check(top == SIGNAL_TOP_LAYER, f"flow routes signals up to {top}, {SIGNAL_TOP_LAYER} planned")
    level = db.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() and wire_top_level(net.getWire()) > level]
    check(not high, f"{len(high)} signal nets with wires above {SIGNAL_TOP_LAYER}")

    check_chains(block, insts)
    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


def check_chains(block, insts):
    """Every scan flip-flop on one chain, each chain in its own group and within its share."""
    flops = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst.getName() for inst in insts if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flip-flops without scan")
    unstitched = [inst for inst in flops if not inst.findITerm("SCD").getNet()]
    check(not unstitched, f"{len(unstitched)} scan flip-flops with an open scan input")
    seen = set()
    for chain, head in CHAIN_HEADS.items():
        net = block.findITerm(f"{head}/p2c").getNet()
        length, groups, ends = 0, set(), None
        while net:
            following = scan_readers(net)
            if len(following) != 1 or following[0].getName() in seen:
                break
            inst = following[0]
            seen.add(inst.getName())
            groups.add(clock_group(inst.findITerm("CLK")))
            length += 1
            net = inst.findITerm("Q").getNet()
            ends = inst.getName()
        tail = block.findITerm(f"u_core.u_scan_tail_{chain}/A")
        joined = bool(net and tail and tail.getNet() and tail.getNet().getId() in buffered(net))
        check(joined and length > 0, f"chain {chain} runs from {head} through {length} flip-flops to u_scan_tail_{chain}")
        check(groups == {chain}, f"chain {chain} stays in scan group {chain} (groups seen {sorted(map(str, groups))})")
        check(ends is None or "u_stage0" not in ends, f"chain {chain} does not end on a synchronizer's first stage")
        if flops:
            share = length / len(flops)
            check(CHAIN_SHARE[0] <= share <= CHAIN_SHARE[1],
                  f"chain {chain} holds {length} flip-flops, {100 * share:.1f}% of them, {100 * CHAIN_SHARE[0]:.0f} to "
                  f"{100 * CHAIN_SHARE[1]:.0f}% planned")
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flip-flops on a chain")


sys.exit(main())
