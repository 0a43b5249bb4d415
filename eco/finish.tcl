set corners {slow fast}
set input_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# FILL CELLS
# Every stage of the ECO puts fill back after it moves cells, so this finds no gap.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# SUPPLY PINS
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# FINAL VIEWS
set output [file rootname $::env(ECO_OUTPUT)]
report_design_area
write_db $output.odb
write_def $output.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $output.v
