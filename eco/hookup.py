"""Join placed new flip-flops to the clock tree, the reset nets and a scan chain of the start database.

Run as: openroad -python -exit eco/hookup.py PLACED.odb CONES.json OUT.odb --chain N --report R.json
"""
import argparse
import json
import math
import sys

import odb

CHAIN_HEADS = {0: "u_pad_spi_mosi", 1: "u_pad_spi_cs_n", 2: "u_pad_scan_in_0", 3: "u_pad_scan_in_1"}
MAX_FANOUT = 8  # the kit's Liberty limit, which the clock leaves meet too
LEAF_BUFFER = "sg13g2_buf_8"  # the clock tree's leaf buffer


def fail(message):
    print(f"hookup: {message}")
    sys.exit(1)


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def position(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    (x1, y1), (x2, y2) = position(first), position(second)
    return abs(x1 - x2) + abs(y1 - y2)


def driver(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def crosses(first, second, macros):
    """Whether the box spanned by two cells' centres meets a macro."""
    (x1, y1), (x2, y2) = position(first), position(second)
    low_x, high_x, low_y, high_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
    return any(low_x < box.xMax() and box.xMin() < high_x and low_y < box.yMax() and box.yMin() < high_y
               for box in macros)


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def chain_order(block, chain):
    """Flip-flops of a chain in shift order, each with the net on its scan input.

    Each scan input is traced back through buffers and delay cells to a flip-flop or a scan input pad.
    """
    head = find(block, CHAIN_HEADS[chain])
    following = {}
    for inst in block.getInsts():
        scan_input = inst.findITerm("SCD") if inst.getMaster().isSequential() else None
        if scan_input is None or scan_input.getNet() is None:
            continue
        net = scan_input.getNet()
        for _ in range(64):
            source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if source is None:
                break
            owner = source.getInst()
            if owner.getMaster().isSequential() or owner.getMaster().isPad():
                following[owner.getName()] = (inst, scan_input.getNet())
                break
            inputs = [iterm for iterm in owner.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1 or inputs[0].getNet() is None:
                break
            net = inputs[0].getNet()
    order = []
    name = head.getName()
    while name in following:
        inst, net = following[name]
        order.append((inst, net))
        name = inst.getName()
        if len(order) > 20000:
            fail(f"chain {chain} does not end")
    return order


def join(iterm, net):
    """Connects a pin, lifting the net's hold from repair for the moment: the tree's nets are held."""
    held = net.isDoNotTouch()
    net.setDoNotTouch(False)
    iterm.connect(net)
    net.setDoNotTouch(held)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("cones")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", required=True)
    arguments = parser.parse_args()
    prefix = arguments.prefix

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.placed)
    block = db.getChip().getBlock()
    cones = json.load(open(arguments.cones))
    new = [find(block, name) for name in cones["new_registers"]]
    report = {"clock": {}, "reset": {}, "scan_enable": {}}

    # CLOCK AND RESET
    # Each new flip-flop takes the net with the nearest driver among those of the old registers that share its
    # clock or reset in the new netlist, with room under the fanout limit and no macro between the driver and the
    # flip-flop. The clock nets are leaves of the tree, so the tree keeps its buffers. Chosen by the nearest old
    # register alone, seven leaves across the column list macro were picked, and their routes kept shorts to the
    # macro's Metal4 supply pins (run 31).
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def choose(inst, nets):
        candidates = []
        for net in nets:
            source = driver(net)
            if source is None or len(loads(net)) >= MAX_FANOUT or crosses(inst, source, macros):
                continue
            candidates.append((distance(inst, source), net.getName(), net))
        return min(candidates)[2] if candidates else None

    # The group 2 leaves near the new flip-flops have too few free sinks for all of them, so the new flip-flops are
    # split by position into groups of at most seven, and each group hangs from a new leaf buffer of the tree's own
    # kind on the nearest leaf net with room. The tree builder's cells and nets stay as they are.
    groups = []
    for inst in sorted(new, key=position):
        near = next((group for group in groups if len(group) < MAX_FANOUT - 1 and
                     distance(group[0], inst) < 60 * block.getDbUnitsPerMicron()), None)
        if near is None:
            groups.append([inst])
        else:
            near.append(inst)
    leaf_master = db.findMaster(LEAF_BUFFER)
    for index, group in enumerate(groups):
        peers = [find(block, name) for name in cones["peers"][group[0].getName()]["CLK"]]
        nets = {peer.findITerm("CLK").getNet().getName(): peer.findITerm("CLK").getNet() for peer in peers
                if peer.findITerm("CLK").getNet() is not None}
        buffer = odb.dbInst_create(block, leaf_master, f"{prefix}_clock_{index}")
        xs = [position(inst)[0] for inst in group]
        ys = [position(inst)[1] for inst in group]
        buffer.setLocation(int(sum(xs) / len(xs)), int(sum(ys) / len(ys)))
        buffer.setPlacementStatus("PLACED")
        leaf = choose(buffer, nets.values())
        if leaf is None:
            fail(f"no clock leaf with room for {buffer.getName()}")
        join(buffer.findITerm("A"), leaf)
        branch = odb.dbNet_create(block, f"{prefix}_clock_net_{index}")
        branch.setSigType("CLOCK")
        buffer.findITerm("X").connect(branch)
        for inst in group:
            inst.findITerm("CLK").connect(branch)
            report["clock"][inst.getName()] = branch.getName()
        branch.setDoNotTouch(True)
        buffer.setDoNotTouch(True)
        report["clock"][buffer.getName()] = leaf.getName()
    print(f"hookup: {len(new)} flip-flops on {len(groups)} new leaf buffers")

    for pin, key in (("RESET_B", "reset"),):
        for inst in new:
            peers = [find(block, name) for name in cones["peers"][inst.getName()][pin]]
            nets = {peer.findITerm(pin).getNet().getName(): peer.findITerm(pin).getNet() for peer in peers
                    if peer.findITerm(pin).getNet() is not None}
            chosen = choose(inst, nets.values())
            if chosen is None:
                fail(f"no {key} net with room for {inst.getName()}")
            join(inst.findITerm(pin), chosen)
            report[key][inst.getName()] = chosen.getName()

    # SCAN CHAIN
    # The new flip-flops are ordered by a nearest-neighbour walk and go in as one piece at the link of the chain
    # that lengthens it least. Scan enable comes from the nearest old flip-flop of the chain.
    order = chain_order(block, arguments.chain)
    if len(order) < 100:
        fail(f"chain {arguments.chain} traced to only {len(order)} flip-flops")
    members = [inst for inst, _ in order]
    for inst in new:
        nets = {member.findITerm("SCE").getNet().getName(): member.findITerm("SCE").getNet() for member in members}
        enable = choose(inst, nets.values())
        if enable is None:
            fail(f"no scan enable net with room for {inst.getName()}")
        join(inst.findITerm("SCE"), enable)
        report["scan_enable"][inst.getName()] = enable.getName()

    remaining = list(new)
    piece = [remaining.pop(0)]
    while remaining:
        following = min(remaining, key=lambda inst: distance(piece[-1], inst))
        remaining.remove(following)
        piece.append(following)
    best = None
    for index in range(1, len(order)):
        previous, (following, link) = order[index - 1][0], order[index]
        cost = distance(previous, piece[0]) + distance(piece[-1], following) - distance(previous, following)
        if best is None or cost < best[0]:
            best = (cost, index)
    _, index = best
    following, link = order[index]
    scan_input = following.findITerm("SCD")
    scan_input.disconnect()
    join(piece[0].findITerm("SCD"), link)
    for first, second in zip(piece, piece[1:]):
        join(second.findITerm("SCD"), first.findITerm("Q").getNet())
    join(scan_input, piece[-1].findITerm("Q").getNet())
    report["chain"] = {"chain": arguments.chain, "before": len(order), "after": len(chain_order(block, arguments.chain)),
                       "after_register": order[index - 1][0].getName(), "before_register": following.getName(),
                       "piece": [inst.getName() for inst in piece],
                       "added_um": best[0] / block.getDbUnitsPerMicron()}
    print(f"hookup: chain {arguments.chain} from {report['chain']['before']} to {report['chain']['after']} "
          f"flip-flops, {report['chain']['added_um']:.0f} um longer")
    if report["chain"]["after"] != len(order) + len(new):
        fail("the chain does not hold every new flip-flop once")

    odb.write_db(db, arguments.output)
    with open(arguments.report, "w") as out:
        json.dump(report, out, indent=1)


main()
