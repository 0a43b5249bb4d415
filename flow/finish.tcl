set corners {slow fast}
set input_db $::env(BUILD)/5_3_eco.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# FILL CELLS
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# FINAL VIEWS
# The database and DEF are written before any extraction, which would drop the router's patches.
report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
