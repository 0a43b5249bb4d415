"""Copy the fan-in cones of changed registers from a resynthesized netlist into a routed database.

Run as: openroad -python -exit eco/cones.py START.odb NEW.v OUT.odb --changed REGEX --prefix NAME --report R.json
"""
import argparse
import json
import re
import sys

import odb

# Scan twins of the flip-flops that synthesis gives, as the scan swap of the flow makes them.
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
# Pins that the ECO connects after placement, by position: clock, reset and scan.
PLACED_PINS = {"CLK", "RESET_B", "SCD", "SCE"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|bondpad_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    print(f"cones: {message}")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    text = open(path).read()
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} has assign statements, which this script does not follow")
    if "1'b" in text:
        fail(f"{path} has constants on pins; synthesis must give tie cells")
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def escaped(name):
    """The database keeps brackets inside a name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def find(block, kind, name):
    finder = block.findInst if kind == "inst" else block.findNet
    found = finder(name)
    if found is None:
        found = finder(escaped(name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--changed", required=True, help="regular expression of the registers whose cones change")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.start)
    block = db.getChip().getBlock()
    cells = read_netlist(arguments.netlist)

    def master_of(name):
        master = db.findMaster(name)
        if master is None:
            fail(f"no master {name} in the database")
        return master

    def direction(master, pin):
        mterm = master_of(master).findMTerm(pin)
        if mterm is None:
            fail(f"{master} has no pin {pin}")
        return mterm.getIoType()

    # DRIVERS IN THE NEW NETLIST
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                driver[net] = (name, pin)

    def boundary(name):
        master = master_of(cells[name][0])
        return master.isSequential() or master.isBlock() or master.isPad() or master.getType() != "CORE"

    registers = {name for name, (master, _) in cells.items() if master_of(master).isSequential()}
    changed = {name for name in registers if re.search(arguments.changed, name)}
    added_registers = sorted(name for name in registers if find(block, "inst", name) is None)
    for name in changed:
        if find(block, "inst", name) is None:
            fail(f"changed register {name} is not in the start database")
    if not added_registers and not changed:
        fail("no register changes")

    # CONES
    # Each cone is walked back from a register's data input to register outputs, macros and pads, which keep
    # their names, and takes every logic cell on the way.
    cone = set()
    leaves = set()
    targets = sorted(changed) + added_registers
    pending = [cells[name][1]["D"] for name in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            fail(f"net {net} has no driver in the new netlist (a port input is not handled)")
        source, _ = driver[net]
        if boundary(source):
            leaves.add(net)
            continue
        cone.add(source)
        master, pins = cells[source]
        for pin, input_net in pins.items():
            if direction(master, pin) == "INPUT":
                pending.append(input_net)
    print(f"cones: {len(targets)} registers ({len(added_registers)} new), {len(cone)} logic cells, "
          f"{len(leaves)} boundary nets")

    # NEW REGISTERS
    created = []
    net_map = {}
    for name in added_registers:
        master, pins = cells[name]
        twin = SCAN_TWINS.get(master)
        if twin is None:
            fail(f"no scan twin for {master} ({name})")
        inst = odb.dbInst_create(block, master_of(twin), escaped(name))
        created.append(inst)

    def database_net(net):
        """The database net that carries a new-netlist net, created when it is new."""
        if net in net_map:
            return net_map[net]
        source, pin = driver[net]
        if source not in cone:
            inst = find(block, "inst", source)
            if inst is None:
                fail(f"boundary cell {source} is not in the database")
            iterm = inst.findITerm(pin)
            found = iterm.getNet()
            if found is None:
                found = odb.dbNet_create(block, f"{arguments.prefix}_net_{len(net_map)}")
                iterm.connect(found)
            net_map[net] = found
            return found
        name = escaped(net) if not net.startswith("_") and find(block, "net", net) is None \
            else f"{arguments.prefix}_net_{len(net_map)}"
        net_map[net] = odb.dbNet_create(block, name)
        return net_map[net]

    for name in added_registers:
        inst = find(block, "inst", name)
        for pin, net in cells[name][1].items():
            if pin == "Q":
                net_map[net] = odb.dbNet_create(block, escaped(net) if find(block, "net", net) is None and not
                                                net.startswith("_") else f"{arguments.prefix}_net_{len(net_map)}")
                inst.findITerm("Q").connect(net_map[net])

    # CONE CELLS
    names = {}
    for index, source in enumerate(sorted(cone)):
        master, pins = cells[source]
        inst = odb.dbInst_create(block, master_of(master), f"{arguments.prefix}_{index}")
        names[source] = inst.getName()
        created.append(inst)
        for pin, net in pins.items():
            inst.findITerm(pin).connect(database_net(net))

    # DATA INPUTS
    old_nets = []
    for name in targets:
        inst = find(block, "inst", name)
        iterm = inst.findITerm("D")
        old = iterm.getNet()
        if old is not None:
            iterm.disconnect()
            old_nets.append(old)
        iterm.connect(database_net(cells[name][1]["D"]))
    for name in added_registers:
        inst = find(block, "inst", name)
        for pin, net in cells[name][1].items():
            if pin not in PLACED_PINS | {"D", "Q"}:
                fail(f"pin {pin} of new register {name} is not handled")

    # DEAD CELLS
    # A cell whose outputs reach nothing is removed, and the nets that fed it are looked at again.
    removed = []
    pending = list(old_nets)
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        for inst in drivers:
            master = inst.getMaster()
            if master.isSequential() or master.getType() != "CORE" or inst.isDoNotTouch():
                continue
            outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if any(out is not None and (out.getBTerms() or any(i.isInputSignal() for i in out.getITerms()))
                   for out in outputs):
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
            removed.append((inst.getName(), master.getName()))
            odb.dbInst_destroy(inst)
            pending.extend(input_net for input_net in inputs if input_net is not None)
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
    print(f"cones: {len(created)} cells added, {len(removed)} dead cells removed")

    # PEERS OF THE NEW REGISTERS
    # Clock and reset are joined after placement to the nets of the nearest old register that shares them in the
    # new netlist, so each new register is given every such register here.
    peers = {}
    for name in added_registers:
        pins = cells[name][1]
        peers[name] = {pin: sorted(other for other in registers if other not in added_registers and
                                   cells[other][1].get(pin) == pins[pin]) for pin in ("CLK", "RESET_B")}
        for pin, others in peers[name].items():
            if not others:
                fail(f"no old register shares {pin} with {name}")

    odb.write_db(db, arguments.output)
    with open(arguments.report, "w") as report:
        json.dump({"registers": [escaped(name) for name in targets],
                   "new_registers": [escaped(name) for name in added_registers],
                   "peers": {escaped(name): entry for name, entry in peers.items()},
                   "added": sorted(inst.getName() for inst in created),
                   "cone": {source: names[source] for source in sorted(cone)},
                   "removed": sorted(removed)}, report, indent=1)


main()
