set corners {slow fast}
set input_db $::env(BUILD)/5_1_global_route.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} { error "detailed route: the database holds no global routes" }

# DETAILED ROUTE
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# ANTENNAS
# A violation left by the router gets a diode and a second routing pass, at most twice.
# The input pads' short nets are kept from timing repair, but they take diodes like any other net.
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { lappend held $net }
}
for {set round 0} {$round < 2} {incr round} {
    if {![check_antennas -report_file $build/5_2_antennas_$round.rpt]} break
    foreach net $held { $net setDoNotTouch 0 }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    foreach net $held { $net setDoNotTouch 1 }
    detailed_route -output_drc $build/5_2_route_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/5_2_antennas.rpt

global_connect
write_db $build/5_2_route.odb
