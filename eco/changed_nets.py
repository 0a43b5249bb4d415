"""Sort the signal nets whose pins differ between the start database and a changed one, and trim kept wires.

Run as: openroad -python -exit eco/changed_nets.py START.odb CHANGED.odb OUT.odb --changed LIST.txt
            --reroute LIST.txt

A net of the start database that only lost pins (cells swept as dead, or a load moved to another net) and whose
other cells stay where they were keeps its wires, cut back element by element from their open ends to the pins
it kept, so that no wire ends on nothing. Every other changed net (new, with a new pin, or with a pin that moved)
loses its wires and is listed in the reroute list for the route stage. The detailed router does not join new pins
to a net's old wires: in run 32's first route the 197 kept nets that had gained pins were left open while the
router counted no violation (eco/check_wires.py now fails on that).

The script fails on a wire that it cannot read whole (a non-default rule, a short or virtual wire), since a
wire rebuilt without it would lose shapes.
"""
import argparse
import sys

import odb


def fail(message):
    print(f"changed nets: {message}")
    sys.exit(1)


def pins(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        found[net.getName()] = frozenset(
            [(iterm.getInst().getName(), iterm.getMTerm().getName(), tuple(iterm.getInst().getLocation()))
             for iterm in net.getITerms()] + [(bterm.getName(),) for bterm in net.getBTerms()])
    return found


def read_wire(wire):
    """The wire's shapes as elements: segments, vias and patches, each with the layers and box it covers."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    elements = []
    layer = None
    kind = None
    last = None
    points = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer, kind, last = decoder.getLayer(), decoder.getWireType(), None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            # A branch from an earlier point, named by the number of the opcode that made it.
            junction = decoder.getJunctionValue()
            if junction not in points:
                fail(f"net {wire.getNet().getName()}: a branch from unknown point {junction}")
            layer, kind, last = decoder.getLayer(), decoder.getWireType(), points[junction]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            point = (x, y, ext)
            points[decoder.getJunctionId()] = (x, y, None)
            if last is not None and (last[0], last[1]) != (x, y):
                elements.append({"type": "segment", "layer": layer, "kind": kind, "points": (last, point)})
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if last is None:
                fail(f"net {wire.getNet().getName()}: a via without a point")
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            from_layer = layer
            layer = decoder.getLayer()
            elements.append({"type": "via", "via": via, "tech": opcode == odb.dbWireDecoder.TECH_VIA,
                             "from": from_layer, "bottom": bottom, "top": top, "kind": kind,
                             "point": (last[0], last[1])})
            last = (last[0], last[1], None)
            points[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.RECT:
            if last is None:
                fail(f"net {wire.getNet().getName()}: a patch without a point")
            # The decoder's Python binding does not return a patch; its four offsets follow the opcode.
            first = decoder.getJunctionId()
            rect = tuple(wire.getData(first + offset) for offset in range(4))
            elements.append({"type": "rect", "layer": layer, "kind": kind, "point": (last[0], last[1]),
                             "rect": tuple(rect)})
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            fail(f"net {wire.getNet().getName()}: wire opcode {opcode} is not handled")
    return elements


def boxes(element):
    """(layer name, x1, y1, x2, y2) boxes on which the element meets others."""
    if element["type"] == "segment":
        (x1, y1, _), (x2, y2, _) = element["points"]
        return [(element["layer"].getName(), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    if element["type"] == "via":
        x, y = element["point"]
        return [(element["bottom"].getName(), x, y, x, y), (element["top"].getName(), x, y, x, y)]
    x, y = element["point"]
    dx1, dy1, dx2, dy2 = element["rect"]
    return [(element["layer"].getName(), x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))]


def meets(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] and \
        first[2] <= second[4] and second[2] <= first[4]


def terminal_boxes(net):
    found = []
    for iterm in net.getITerms():
        for layer, box in iterm.getGeometries():
            found.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def trim(net):
    """Cut branches that end on no pin; returns the number of elements removed."""
    wire = net.getWire()
    elements = read_wire(wire)
    terminals = terminal_boxes(net)
    shapes = [boxes(element) for element in elements]
    touching = [any(meets(box, pin) for box in shape for pin in terminals) for shape in shapes]
    neighbours = [set() for _ in elements]
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if any(meets(a, b) for a in shapes[i] for b in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    alive = set(range(len(elements)))
    changed = True
    while changed:
        changed = False
        for i in list(alive):
            if not touching[i] and len(neighbours[i] & alive) <= 1:
                alive.discard(i)
                changed = True
    removed = len(elements) - len(alive)
    if removed == 0:
        return 0
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for i in sorted(alive):
        element = elements[i]
        if element["type"] == "segment":
            encoder.newPath(element["layer"], element["kind"])
            for x, y, ext in element["points"]:
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
        elif element["type"] == "via":
            encoder.newPath(element["from"], element["kind"])
            encoder.addPoint(*element["point"])
            if element["tech"]:
                encoder.addTechVia(element["via"])
            else:
                encoder.addVia(element["via"])
        else:
            encoder.newPath(element["layer"], element["kind"])
            encoder.addPoint(*element["point"])
            encoder.addRect(*element["rect"])
    encoder.end()
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_db")
    parser.add_argument("changed_db")
    parser.add_argument("output_db")
    parser.add_argument("--changed", required=True, help="every net whose pins differ")
    parser.add_argument("--reroute", required=True, help="the nets that lose their wires")
    arguments = parser.parse_args()

    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, arguments.start_db)
    start = pins(start_db.getChip().getBlock())
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.changed_db)
    block = db.getChip().getBlock()
    changed = pins(block)
    names = sorted(name for name, terms in changed.items() if start.get(name) != terms)

    start_places = {}
    for terms in start.values():
        for term in terms:
            if len(term) == 3:
                start_places[term[0]] = term[2]
    reroute, gained, trimmed, cut = [], 0, 0, 0
    for name in names:
        net = block.findNet(name)
        moved = [term for term in changed[name] if len(term) == 3 and term[0] in start_places
                 and start_places[term[0]] != term[2]]
        if name not in start or moved or net.getWire() is None:
            reroute.append(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        if not changed[name] <= start[name]:
            gained += 1
            reroute.append(name)
            odb.dbWire_destroy(net.getWire())
            continue
        removed = trim(net)
        trimmed += 1
        cut += removed
    with open(arguments.changed, "w") as out:
        out.write("\n".join(names) + "\n")
    with open(arguments.reroute, "w") as out:
        out.write("\n".join(reroute) + ("\n" if reroute else ""))
    print(f"changed nets: {len(names)} of {len(changed)} differ from the start database; {len(reroute)} lose their "
          f"wires ({gained} of them old nets with a new pin, the rest new or with a moved pin), {trimmed} only lost "
          f"pins and keep their wires less {cut} shapes that led only to those pins")
    odb.write_db(db, arguments.output_db)


if __name__ == "__main__":
    main()
