set corners {slow fast}
set modes {func shift capture bist}
set input_db $::env(ECO_INPUT)
array set corner_spef [list slow [file normalize $::env(ECO_SPEF)_slow.spef] \
    fast [file normalize $::env(ECO_SPEF)_fast.spef]]
source $::env(FLOW_DIR)/setup.tcl
source eco/fill.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set reports [file rootname $::env(ECO_OUTPUT)]
set round [file tail $reports]
set prefix $::env(ECO_PREFIX)

# The ECO's setup target is 0.1 ns at the slow corner in every mode. Repair aims 50 ps above it, since the
# changed nets are timed on placement estimates until the next extraction.
set setup_target 0.10
set setup_margin 0.15

# TIMING ON THE ROUTED WIRES
report_worst_slack -max
report_worst_slack -min
report_tns
foreach mode $modes {
    foreach corner $corners {
        puts "ECO slack $mode $corner: setup [sta::format_time [sta::worst_slack_scene ${mode}_$corner max] 4]\
            hold [sta::format_time [sta::worst_slack_scene ${mode}_$corner min] 4]"
    }
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 4 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 4 > ${reports}_hold.rpt

# The database keeps bus brackets escaped in some names.
proc find_object {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} { set object [$block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $object
}

# CELLS BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name] &&
                  [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

set violators ${reports}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators
set electrical 0
set report [open $violators]
foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set owner [find_object Inst [join [lrange [split $name /] 0 end-1] /]]
    if {$owner ne "NULL" && [[$owner getMaster] isPad]} continue
    incr electrical
}
close $report

# A ROUND WITH NOTHING TO REPAIR
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "ECO extracted: setup [sta::format_time $setup_slack 4] hold [sta::format_time $hold_slack 4]\
    slew, capacitance and fanout violations $electrical"
if {$setup_slack >= $setup_target * 1e-9 && $hold_slack >= 0 && $electrical == 0} {
    write_db $::env(ECO_OUTPUT)
    puts "ECO: met on the extraction, nothing repaired"
    exit
}

# HOLD CELLS ON SETUP PATHS
# A delay cell that hold repair put on a segment shared with a long path costs that path its whole delay: in
# release 1.1 hold18848 (0.67 ns) sat on the five worst setup paths, from u_core.u_analysis.cols_left[3] to
# order_word[4:7]. Each delay cell on a path under the repair margin is taken out, and hold repair then puts its
# delay on the short branch, where it costs no setup path.
set delay_cells {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set pin_name [get_property $pin full_name]
        if {[string first / $pin_name] < 0} continue
        set inst [find_object Inst [join [lrange [split $pin_name /] 0 end-1] /]]
        if {$inst eq "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
        dict set delay_cells [$inst getName] 1
    }
}
puts "ECO: [dict size $delay_cells] delay cells on setup paths under [format %.2f $setup_margin] ns:\
    [dict keys $delay_cells]"

# REPAIR
est::set_parasitics_src placement
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    foreach layer {Metal2 Metal4 Metal5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}

# Each signal net's pins before the edits: a net whose pins change afterwards is routed again, whatever changed it.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $pins
}
set pins_before [net_pins]

fill_remove
clock_gates_release
# remove_buffers takes the names as separate arguments; given one unmatched argument it strips every buffer,
# the clock tree's too. The net that is left of each delay cell's two gains or loses pins, so it is routed again.
set merged {}
dict for {name value} $delay_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend merged [$net getName] }
    }
}
if {[dict size $delay_cells] > 0} {
    remove_buffers {*}[dict keys $delay_cells]
}
# The incremental router starts after the removal: started before it, it stopped on a net that a removal changed
# (GRT-0703 in run 32), and without it the resizer's callbacks crashed in its first size-up.
global_route -start_incremental
# Slew, capacitance and fanout are repaired only where the routed design misses them: on a routed design the
# placement estimate flags nets that the wires meet (run 32's first round: 103 nets and 12 buffers, with none on
# the extraction). Fanout counts too: the copied cones come from synthesis with up to ten loads on a pin, which
# sign-off failed in run 32 once the repair was skipped.
if {$electrical > 0} {
    repair_design -slew_margin 20 -cap_margin 20
}
# No pin swaps: a swapped cell keeps its master and place, so its nets would keep wires to the wrong pins. No
# buffer removal either: in run 32 the repair removed four buffers, whose merged nets kept wires to neither.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer" -skip_buffer_removal
repair_timing -hold -hold_margin 0.0 -setup_margin $setup_target
clock_gates_hold

# New cells take the ECO's prefix, so that the sign-off configuration can name them as added.
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename ${prefix}_${round}_[$inst getName]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
fill_restore ${prefix}_fill_$round

# CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
    if {![unchanged $inst]} { lappend changed $inst }
}
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
}
foreach name $merged {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set nets $name [$block findNet $name]
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set removed [expr {[dict size $before] - [llength [$block getInsts]] + [llength [lsearch -all -inline -not \
    [lmap inst [$block getInsts] {dict exists $before [$inst getName]}] 1]]}]
puts "ECO: [llength $changed] cells added, resized or moved, $removed removed, [dict size $nets] nets routed again"
# The whole design is then routed globally again, as in the route stage, since the incremental router gives no
# guides to the nets that the delay cells' removal changed before it started.
global_route -end_incremental
global_route -allow_congestion -congestion_report_file ${reports}_congestion.rpt

# DETAILED ROUTE AND ANTENNAS
detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
for {set pass 0} {$pass < 2} {incr pass} {
    if {![check_antennas -report_file ${reports}_antennas_$pass.rpt]} break
    eco_antenna_repair
    detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file ${reports}_antennas.rpt
eco_antenna_fill ${prefix}_fill_antenna_$round
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match ${prefix}_* [$inst getName]]} {
        $inst rename ${prefix}_${round}_[$inst getName]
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
    error "ECO: [llength $open_nets] nets without wires, among them [lrange $open_nets 0 4]"
}

global_connect
write_db $::env(ECO_OUTPUT)
