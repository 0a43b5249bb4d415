"""Draw the TopMetal2 cases for make topmetal2-rule-bad into one GDS per case.

Each case is a pair of TopMetal2 lines 100 um long. The bad case breaks the space rule beside wide lines; the
others keep it, each for a different reason. The cases are drawn at run time and never committed.

Run as: python3 tests/cases/topmetal2/draw.py OUT_DIR
"""
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# name: (width of each line, space between them, run length, inductor over both); um
CASES = {
    "bad_ring_4um": (10.0, 4.0, 100.0, False),  # two 10 um ring wires 4 um apart, as the ring was drawn before
    "good_ring_5um": (10.0, 5.0, 100.0, False),  # the same 5 um apart
    "good_narrow_4um": (5.0, 4.0, 100.0, False),  # neither line wider than 5 um
    "good_short_run": (10.0, 4.0, 40.0, False),  # side by side over 40 um only
    "good_inductor": (10.0, 4.0, 100.0, True),  # inside an inductor region
}


def draw(path, width, space, run, inductor):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    metal = layout.layer(*TOPMETAL2)
    top.shapes(metal).insert(kdb.DBox(0.0, 0.0, run, width))
    top.shapes(metal).insert(kdb.DBox(0.0, width + space, run, 2 * width + space))
    if inductor:
        top.shapes(layout.layer(*INDUCTOR)).insert(kdb.DBox(-10.0, -10.0, run + 10.0, 2 * width + space + 10.0))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, (width, space, run, inductor) in CASES.items():
        draw(os.path.join(out, f"{name}.gds"), width, space, run, inductor)
        print(f"drew {name}: lines {width} um wide, {space} um apart, {run} um long"
              f"{', inside an inductor region' if inductor else ''}")


if __name__ == "__main__":
    main()
