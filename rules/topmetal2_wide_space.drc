# TopMetal2 space beside wide lines (the kit's rule TM2.bR)
#
# The kit's rule manual (TopMetal2, rule TM2.bR): the space between TopMetal2 lines is at least 5.0 um where one
# of them is wider than 5.0 um and the two run side by side for more than 50.0 um; inductor regions are exempt.
# The sign-off command's drc runs the kit's deck with this rule, but that deck gave no marker on two plain 10 um
# lines 4 um apart, nor on release 1.3's supply ring, whose TopMetal2 wires were 10 um wide and 4 um apart along
# the north and south edges. This script stands in for it: the sign-off configuration runs it as an own deck, and
# it runs on its own in make topmetal2-rule and, on drawn cases, in make topmetal2-rule-bad. Fill (datatype 22) is
# not TopMetal2 drawing and is left out, as in the kit's deck.
#
# Run as: klayout -b -r rules/topmetal2_wide_space.drc -rd input=GDS -rd top_cell=NAME -rd report=LYRDB

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

SPACE = 5.0
WIDE = 5.0
RUN = 50.0

metal = input(134, 0)   # TopMetal2, drawing
inductor = input(27, 0) # IND

# The parts of the metal wider than WIDE: an opening by half of it removes what is WIDE or narrower.
outside = metal - inductor
wide = outside.sized(-WIDE / 2.0).sized(WIDE / 2.0)

# Edges of any metal that face a wide part closer than SPACE, over a projected run of more than RUN. Shielding is
# off (transparent): with KLayout's default shielding the same check gave no marker on two plain 10 um lines 4 um
# apart, where the wide part shares every edge with the metal (the cause was not traced inside KLayout). Each gap is found from both of its sides, so the pairs are
# turned into polygons and merged, and each marker is one gap.
near = metal.separation(wide, SPACE.um, projection, transparent, projection_limits((RUN + 0.001).um, nil))
near.polygons.merged.output("TM2.bR", "TopMetal2 space beside a line wider than #{WIDE} um, over a run of more " \
                                      "than #{RUN} um, under #{SPACE} um")
