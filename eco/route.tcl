set input_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/setup.tcl
source eco/fill.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set reports [file rootname $::env(ECO_OUTPUT)]

# LEAF BUFFERS
# The hookup stage puts its new clock buffers among their flip-flops. They are legalized here with every other
# cell locked.
fill_remove
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $::env(ECO_PREFIX)_clock_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
fill_restore $::env(ECO_PREFIX)_fill_route
check_placement
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# CHANGED NETS
# eco/changed_nets.py took the wires off the new nets and the nets with a moved pin, and cut the other changed nets'
# wires back to the pins they kept; the detailed router joins their new pins to what is left. The incremental global
# router routes only the nets that change while it runs, and these changed in an earlier stage: in run 31's first
# trial it left them without guides, and detailed routing kept 54 shorts on Metal5 for 40 iterations. So the whole
# design is routed globally again.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# No guide crosses a macro. The macros block Metal1 to Metal4, Metal4 holds their supply pins, and Metal5 above
# them is horizontal with 3 um supply straps every 10 um, so a route over a macro can only move across it on a
# wrong-way Metal5 jog over a strap. With Metal2 and Metal4 closed there, the first detailed route still kept 12
# such shorts on two long nets that were routed again (run 31, trials 3 to 5), so Metal5 is closed there too. The
# nets of release 1.1 keep their wires, so the congestion that this adds to the whole design's guides is allowed.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    foreach layer {Metal2 Metal4 Metal5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}
global_route -allow_congestion -congestion_report_file ${reports}_congestion.rpt
set list [open $::env(ECO_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO route: [llength $names] nets routed from nothing"

# DETAILED ROUTE AND ANTENNAS
detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1

# Shorts that the router cannot clear in place are cleared by routing their nets again from nothing: in run 31's
# third trial, 12 shorts stayed on Metal5 between the supply straps over two macros and two long nets that had
# gained loads. Every signal net in the report loses its wires, and the router runs once more.
set report [open ${reports}_drc.rpt]
set again [dict create]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set again $name $net }
}
close $report
if {[dict size $again] > 0} {
    puts "ECO route: [dict size $again] nets with violations routed again: [dict keys $again]"
    dict for {name net} $again {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    file rename -force ${reports}_drc.rpt ${reports}_drc_first.rpt
    detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
}
for {set round 0} {$round < 2} {incr round} {
    if {![check_antennas -report_file ${reports}_antennas_$round.rpt]} break
    eco_antenna_repair
    detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file ${reports}_antennas.rpt
eco_antenna_fill $::env(ECO_PREFIX)_fill_antenna

# Cells that this stage added (antenna diodes and their fill) take the ECO's prefix once routing is over.
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match $::env(ECO_PREFIX)_* [$inst getName]]} {
        $inst rename $::env(ECO_PREFIX)_route_[$inst getName]
    }
}

# OPEN NETS
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0} continue
    set pins 0
    set pad 0
    foreach iterm [$net getITerms] {
        incr pins
        set master [[$iterm getInst] getMaster]
        if {[$master isPad] || [$master getType] eq "COVER"} { set pad 1 }
    }
    if {$pins >= 2 && !$pad} { lappend open_nets [$net getName] }
}
if {[llength $open_nets] > 0} {
    error "ECO route: [llength $open_nets] nets without wires, among them [lrange $open_nets 0 4]"
}
global_connect
write_db $::env(ECO_OUTPUT)
