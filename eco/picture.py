"""Draw the area of an ECO's new cells as a PNG: old cells grey, new cells orange, macros red.

Run as: openroad -python -exit eco/picture.py DATABASE CONES.json PNG --prefix NAME
"""
import argparse
import json
import struct
import zlib

import odb

SIZE = 900
MARGIN_UM = 60
WHITE, OLD, NEW, MACRO, FRAME = (255, 255, 255), (165, 165, 165), (235, 120, 20), (190, 40, 40), (60, 60, 60)

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("cones")
parser.add_argument("picture")
parser.add_argument("--prefix", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
registers = set(json.load(open(arguments.cones))["new_registers"])


def is_new(inst):
    return inst.getName().startswith(arguments.prefix + "_") or inst.getName() in registers


# WINDOW
# The box of the new cells, less the few that sit far from the rest, with a margin.
new = [inst.getBBox() for inst in block.getInsts() if is_new(inst)]
xs = sorted((box.xMin() + box.xMax()) // 2 for box in new)
ys = sorted((box.yMin() + box.yMax()) // 2 for box in new)
low, high = len(new) // 20, len(new) - 1 - len(new) // 20
margin = MARGIN_UM * dbu
window = (xs[low] - margin, ys[low] - margin, xs[high] + margin, ys[high] + margin)
side = max(window[2] - window[0], window[3] - window[1])
scale = SIZE / side
pixels = [[WHITE] * SIZE for _ in range(SIZE)]


def fill(box, color, border=None):
    x0 = int((box.xMin() - window[0]) * scale)
    x1 = int((box.xMax() - window[0]) * scale)
    y0 = SIZE - 1 - int((box.yMax() - window[1]) * scale)
    y1 = SIZE - 1 - int((box.yMin() - window[1]) * scale)
    if x1 < 0 or y1 < 0 or x0 >= SIZE or y0 >= SIZE:
        return
    for y in range(max(y0, 0), min(y1, SIZE - 1) + 1):
        for x in range(max(x0, 0), min(x1, SIZE - 1) + 1):
            edge = border and (x in (x0, x1) or y in (y0, y1))
            pixels[y][x] = border if edge else color


# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), WHITE, MACRO)
    elif master.isCore() and not master.isFiller() and not is_new(inst):
        fill(inst.getBBox(), OLD, WHITE)
for inst in block.getInsts():
    if is_new(inst):
        fill(inst.getBBox(), NEW, WHITE)
for x in range(SIZE):
    pixels[0][x] = pixels[SIZE - 1][x] = FRAME
for y in range(SIZE):
    pixels[y][0] = pixels[y][SIZE - 1] = FRAME


# PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(arguments.picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"picture: {len(new)} new cells, window {(window[2] - window[0]) / dbu:.0f} x {(window[3] - window[1]) / dbu:.0f} um "
      f"at ({window[0] / dbu:.0f}, {window[1] / dbu:.0f})")
