"""Stream the routed DEF to GDS with the kit's layouts, the seal ring and density fill.

Run as: klayout -zz -r flow/stream.py -rd routed=DEF -rd seal_ring=SEAL.gds -rd output=GDS -rd design=NAME
"""
import os
import sys
import time

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
started = time.time()
routed_def, seal_gds, output_gds, design = routed, seal_ring, output, design  # noqa: F821, set by klayout -rd

# DEF WITH THE KIT'S LEF
# LEF paths are given whole, because the .lyt's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in
                                   ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
                                  [os.path.join(sram, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.read_lef_with_def = True
layout = pya.Layout()
layout.read(routed_def, options)
top = layout.cell(design)

# KIT LAYOUTS
# The LEF abstracts are emptied and filled again from the kit's GDS; vias from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.path.join(platform, "gds", name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")] + \
        [os.path.join(sram, "gds", f"{macro}.gds") for macro in macros]:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top.name)
chip_top.copy_tree(top)
# Every cell that the DEF places needs a layout. Some of the SRAMs' own subcells are empty in the kit.
empty = [chip.cell(index).name for index in chip_top.each_child_cell() if chip.cell(index).is_empty()]
if empty:
    print(f"stream: {len(empty)} cells have no layout, such as {empty[:5]}")
    sys.exit(1)
print(f"stream: {sum(1 for _ in chip.each_cell())} cells merged in {time.time() - started:.0f} s")

# SEAL RING
# Its shapes go into the top cell itself, so that the GDS holds no cell that the database lacks.
seal = pya.Layout()
seal.read(seal_gds)
for index in seal.layer_indexes():
    shapes = pya.Region(seal.top_cell().begin_shapes_rec(index))
    if not shapes.is_empty():
        chip_top.shapes(chip.layer(seal.get_info(index))).insert(shapes)

# DENSITY FILL
# Fill shapes go into the top cell itself on each layer's filler datatype (22). Activ and GatPoly fill stays outside
# every cell outline. Metal fill stays off the pads and bond pads on every layer, and off the SRAMs on Metal1 to
# Metal4, which they use themselves. Above them, Metal5 and both top metals are filled like the core.
def layer(number, datatype=0):
    return chip.layer(number, datatype)


def um(value):
    return int(round(value / chip.dbu))


seal_ring = pya.Region(chip_top.begin_shapes_rec(layer(39, 0))).merged()
inside_seal = seal_ring.holes()

outlines = pya.Region()
srams = pya.Region()
pads = pya.Region()
for instance in chip_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        srams.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pads.insert(instance.bbox())
outlines.merge()
srams.merge()
pads.merge()
bond_pads = pya.Region([instance.bbox() for instance in chip_top.each_inst()
                        if instance.cell.name.startswith("bondpad")])
hard_cells = [cell.cell_index() for cell in chip.each_cell()
              if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad"))]


def drawn(number, datatype=0):
    """Shapes of one layer outside the macros and pads, flat."""
    iterator = chip_top.begin_shapes_rec(layer(number, datatype))
    iterator.unselect_cells(hard_cells)
    return pya.Region(iterator)


def fill(room, tile, step, shapes):
    """Repeats the tile's shapes wherever the whole tile lies in room, adds them to the top cell and returns them.

    Later rounds shift the pattern into what is left. Tiles never overlap, whichever round or piece of the room placed
    them, so the shapes keep from each other the spacing that their margins inside the tile give.
    """
    # Slivers narrower than the tile are cut off first, which splits the room into pieces that fill far faster.
    # The pattern is placed in a scratch layout whose unit is the kit's 5 nm drawing grid, so that every shape
    # lands on that grid whatever origin the fill picks. The room is shrunk by one grid step first, because
    # rounding to the grid may move its edges by half a step.
    half = um(min(tile) / 2) - 1
    room = room.sized(-half).sized(half)
    grid = pya.Layout()
    grid.dbu = 0.005
    grid_top = grid.create_cell("FILL")
    pattern = grid.create_cell("TILE")
    for number, boxes in shapes.items():
        for box in boxes:
            pattern.shapes(grid.layer(number, 22)).insert(pya.DBox(*box))
    to_grid = pya.ICplxTrans(chip.dbu / grid.dbu)
    grid_top.fill_region_multi(room.sized(-um(grid.dbu)).transformed(to_grid), pattern.cell_index(),
                               pya.DBox(0, 0, *tile).to_itype(grid.dbu), pya.DVector(step[0], 0).to_itype(grid.dbu),
                               pya.DVector(0, step[1]).to_itype(grid.dbu))
    placed = {}
    for number in shapes:
        placed[number] = pya.Region(grid_top.begin_shapes_rec(grid.layer(number, 22))).transformed(to_grid.inverted())
        chip_top.shapes(layer(number, 22)).insert(placed[number])
    return placed


def report(number):
    shapes = pya.Region(chip_top.shapes(layer(number, 22)))
    print(f"stream: {shapes.count()} fill shapes on layer {number} ({shapes.area() * chip.dbu ** 2 / 1e6:.3f} mm2)"
          f" at {time.time() - started:.0f} s")


# Activ and GatPoly: a 5.4 x 8.2 um tile holds a 4.4 um Activ square and a 4.4 x 2.2 um GatPoly bar, each 1 um from
# the next tile's shapes (AFil.a, AFil.b, GFil.b, GFil.c). At 44% and 22% of the room outside the cells, this lifts
# the die over 35% Activ and 15% GatPoly. The room keeps 5 um from the seal ring (Seal.b), 1.5 um from cell outlines
# and their wells (AFil.d, AFil.i, GFil.e) and 11.2 um from bond pads (Pad.d1R).
room = inside_seal.sized(-um(5.0)) - outlines.sized(um(1.5)) - bond_pads.sized(um(11.2))
fill(room, (5.4, 8.2), (5.4, 8.2), {1: [(0.5, 0.5, 4.9, 4.9)], 5: [(0.5, 5.5, 4.9, 7.7)]})
report(1)
report(5)

# Metal1 to Metal5: squares on a 5 um pitch, then 2 um squares and 1 x 3 um bars along the routing direction in what
# the wires leave. Shapes are 1 to 5 um wide, 0.42 um from drawn metal and 0.6 um apart, the larger of the kit's two
# values (MnFil.a1, MnFil.a2, MnFil.c, MnFil.b). The squares shrink from 4 um on Metal1 and Metal2 to 3 um on
# Metal5, which is also filled over the SRAMs, so that every layer stays well inside 35 to 60%. Each shape sits
# 0.3 um inside its tile, half the spacing, so the room reaches 0.3 um closer to everything than the shapes may.
metal_room = inside_seal.sized(-um(1.7)) - pads.sized(um(1.7))
for number, square, bar in ((8, 4.0, (3.0, 1.0)), (10, 4.0, (1.0, 3.0)), (30, 3.5, (3.0, 1.0)),
                            (50, 3.5, (1.0, 3.0)), (67, 3.0, (3.0, 1.0))):
    room = metal_room - drawn(number).sized(um(0.12))
    if number != 67:
        room -= srams.sized(um(0.7))
    for width, height, space in ((square, square, 5.0 - square), (2.0, 2.0, 0.6), (*bar, 0.6)):
        placed = fill(room, (width + 0.6, height + 0.6), (width + space, height + space),
                      {number: [(0.3, 0.3, width + 0.3, height + 0.3)]})
        room -= placed[number].sized(um(0.3))
    report(number)

# TopMetal1 and TopMetal2: 8 um squares at 12 um pitch, 3.5 um from the grid and pads and at least 3 um apart
# (TMnFil.a, TMnFil.a1, TMnFil.b, TMnFil.c). Their tiles carry 1.5 um on each side.
for number in (126, 134):
    room = inside_seal.sized(-um(2.0)) - pads.sized(um(2.0)) - drawn(number).sized(um(2.0))
    fill(room, (11.0, 11.0), (12.0, 12.0), {number: [(1.5, 1.5, 9.5, 9.5)]})
    report(number)

chip.write(output_gds)
print(f"stream: wrote {output_gds} in {time.time() - started:.0f} s")
