set input_db $::env(BUILD)/4_1_global.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc constraints/func.sdc
source $::env(FLOW_DIR)/repair_constraints.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PAD REGISTERS
# The fail-record and result ports' registers move to the core edge in line with their pads. The input eye leaves
# 3.5 ns inside the die, so the wire from pad to register must stay short, and the hold delay that the fast corner
# needs must sit beside the register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Most of these pads face a table bank, so a register whose spot falls in a macro's halo goes to the nearest
# side of the halo that lies inside the core.
set keep_out [expr {int(45 * $dbu)}]
proc pad_register_target {pad} {
    upvar core core dbu dbu block block keep_out keep_out
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {int(10 * $dbu)}]
    if {[$box xMax] <= [$core xMin]} {
        set x [expr {[$core xMin] + $inset}]
    } elseif {[$box xMin] >= [$core xMax]} {
        set x [expr {[$core xMax] - $inset}]
    } elseif {[$box yMin] >= [$core yMax]} {
        set y [expr {[$core yMax] - $inset}]
    } else {
        set y [expr {[$core yMin] + $inset}]
    }
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set mbox [$macro getBBox]
        set sides [list [list [expr {[$mbox xMin] - $keep_out}] $y] [list [expr {[$mbox xMax] + $keep_out}] $y] \
                        [list $x [expr {[$mbox yMin] - $keep_out}]] [list $x [expr {[$mbox yMax] + $keep_out}]]]
        if {$x <= [$mbox xMin] - $keep_out || $x >= [$mbox xMax] + $keep_out ||
            $y <= [$mbox yMin] - $keep_out || $y >= [$mbox yMax] + $keep_out} continue
        set best ""
        foreach side $sides {
            lassign $side sx sy
            if {$sx < [$core xMin] || $sx > [$core xMax] || $sy < [$core yMin] || $sy > [$core yMax]} continue
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sx $sy] }
        }
        lassign $best distance x y
    }
    return [list $x $y]
}

# An input pad's register takes the pad's signal at its D pin, and an output pad's register drives the pad, in
# both cases perhaps through buffers that timing-driven placement added. Other flip-flops on those nets, such as
# the next scan input of a chain or a statistics register, stay where the placer put them.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc input_register {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
        set register [input_register [[$inst findITerm X] getNet]]
        if {$register ne ""} { return $register }
    }
    return ""
}
proc output_register {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {[is_buffer $inst]} { return [output_register [[$inst findITerm A] getNet]] }
    return ""
}

set moved 0
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_(fr_data_\d+|fr_valid|fr_ready|res_valid|res_data_\d+)$} [$pad getName]]} continue
    set register ""
    set pin [$pad findITerm p2c]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set register [input_register [$pin getNet]] }
    set pin [$pad findITerm c2p]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set register [output_register [$pin getNet]] }
    if {$register eq ""} {
        puts "Pad register: none behind [$pad getName]"
        continue
    }
    lassign [pad_register_target $pad] x y
    $register setLocation $x $y
    incr moved
}
puts "Pad registers: $moved moved to the core edge beside their pads"

# INPUT BUFFERS
# Hold repair puts its delay cells beside the driver of a net. Behind an input pad that driver is the pad itself,
# outside the rows, and legalization carried such cells up to 870 um away, past the table bank in front of the
# pad, or failed on them. A buffer at the core edge beside each synchronous input pad gives these nets a driver
# inside the core, and the short net from the pad to it is kept from repair.
set buffered 0
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_(fr_data_\d+|fr_valid|spi_mosi|spi_cs_n|scan_in_\d)$} [$pad getName]]} continue
    set net [[$pad findITerm p2c] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lassign [pad_register_target $pad] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects [get_pins [$pad getName]/p2c]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [$pad getName]_input -net_name [$pad getName]_net
    [[$pad findITerm p2c] getNet] setDoNotTouch 1
    incr buffered
}
puts "Input buffers: $buffered beside their pads"

# ELECTRICAL REPAIR
# The scan enable pad reaches every scan flip-flop and clock gate. It gets one strong buffer at the pad, and
# repair_design builds the tree behind it.
set scan_enable_pad [$block findInst u_pad_scan_en]
set pad_box [$scan_enable_pad getBBox]
set root_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu) + 5.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name [get_nets -of_objects [get_pins u_pad_scan_en/p2c]]] \
    -location [list $root_x $root_y] -buffer_name scan_enable_root -net_name scan_enable_tree

# test_mode is held constant in every mode, so repair_design leaves its net alone. It reaches the clock
# multiplexers, the scan output selects and the read data gates of all ten SRAMs, over 750 loads across the die,
# which one buffer drove at a 9 ns edge. The case analysis comes off for the repair that builds its tree.
set test_mode_pad [$block findInst u_pad_test_mode]
set pad_box [$test_mode_pad getBBox]
set root_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [get_pins u_pad_test_mode/p2c]]] \
    -location [list $root_x $root_y] -buffer_name test_mode_root -net_name test_mode_trunk
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
# At the slow corner, with the SDC's 5% derates and 0.3 ns of uncertainty. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
global_connect
write_db $build/4_place.odb
