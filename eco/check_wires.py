"""Check that the wires of an ECO's changed nets join all their pins.

Run as: openroad -python -exit eco/check_wires.py ROUTED.odb LIST.txt
        openroad -python -exit eco/check_wires.py ROUTED.odb --all

For each listed net (or every signal net) with two pins or more, the wire's segments, vias and patches and the net's pin shapes are
joined wherever they meet on a layer, and every pin must end up in one piece. A router that keeps a net's old
wires and leaves its new pins alone passes its own violation count; this check fails on such a net. It reads
geometry only, and stands for no extraction or LVS. Exit 1 on any net left in pieces, on a listed net that the
database does not hold, and on a wire that it cannot read.
"""
import sys

import odb

from changed_nets import boxes, meets, read_wire


def pin_shapes(net):
    pins = []
    for iterm in net.getITerms():
        pins.append((iterm.getInst().getName() + "/" + iterm.getMTerm().getName(),
                     [(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for layer, box in iterm.getGeometries()]))
    for bterm in net.getBTerms():
        pins.append((bterm.getName(), [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                       for bpin in bterm.getBPins() for box in bpin.getBoxes()]))
    return pins


def pieces(net):
    """Names of the pins outside the piece that holds the first pin; empty when the net is whole."""
    pins = pin_shapes(net)
    if len(pins) < 2:
        return []
    wire = net.getWire()
    shapes = [boxes(element) for element in read_wire(wire)] if wire is not None else []
    nodes = shapes + [shape for _, shape in pins]
    parent = list(range(len(nodes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if root(i) != root(j) and any(meets(a, b) for a in nodes[i] for b in nodes[j]):
                parent[root(i)] = root(j)
    first = root(len(shapes))
    return [name for index, (name, _) in enumerate(pins) if root(len(shapes) + index) != first]


def main():
    database, listing = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if listing == "--all":
        names = [net.getName() for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK")]
    else:
        names = [name for name in open(listing).read().split() if name]
    if not names:
        print("check wires: the list is empty")
        sys.exit(1)
    broken = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            print(f"check wires: no net {name}")
            sys.exit(1)
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        apart = pieces(net)
        if apart:
            broken.append((name, apart))
    for name, apart in broken[:20]:
        print(f"FAIL  {name}: {len(apart)} pins not joined to the rest, such as {', '.join(apart[:3])}")
    print(f"check wires: {len(broken)} of {len(names)} nets in pieces")
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
