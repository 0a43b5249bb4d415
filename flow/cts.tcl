set corners {slow fast}
set input_db $::env(BUILD)/4_place.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc constraints/func.sdc
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP ROOTS
# The placer leaves the clock multiplexers and the scan clock inverters by the south test pads, which drive their
# scan clocks. They are moved to the middle of the core, so that every group tree and the SPI tree start near the
# centre and take the scan clocks with the same delay in test modes. Only the clock trunks then cross the die.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {u_clocks[./](u_root_[0-3]|u_root_spi|u_test_1)[./]} [$inst getName]]} { lappend roots $inst }
    if {[regexp {u_clocks[./]u_inv_(a|3)$} [$inst getName]]} { lappend roots $inst }
}
if {[llength $roots] != 8} { error "clock tree: [llength $roots] clock multiplexers and inverters found, 8 expected" }
set mux [[ord::get_db] findMaster sg13g2_mux2_2]
set inverter [[ord::get_db] findMaster sg13g2_inv_4]
foreach inst $roots {
    # The wrapper's mux2_1 and the inv_1 are too weak for the first tree buffer's wire.
    if {[string match *mux2* [[$inst getMaster] getName]]} {
        $inst swapMaster $mux
    } else {
        $inst swapMaster $inverter
    }
    lassign [$inst getLocation] x y
    puts [format "Clock cell %s moved from (%.0f, %.0f) to the core centre" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
}

# SCAN CLOCK TRUNKS
# The functional constraints hold the scan clocks at 0, so the tree builder leaves their nets from the south pads
# to the centre unbuffered, which gave 2 ns edges and 4 ns of extra delay in test modes. Each gets a string of
# buffers, one every 300 um. insert_buffer leaves the loads on the named net, so the buffers go in from the pad on.
foreach port {scan_clk_a scan_clk_b} {
    set pad [$block findInst u_pad_$port]
    set trunk [[$pad findITerm p2c] getNet]
    set pad_box [$pad getBBox]
    set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
    set start_y [expr {[$core yMin] / double($dbu) + 5.0}]
    set end_x [expr {$centre_x / double($dbu)}]
    set end_y [expr {$centre_y / double($dbu)}]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count [expr {max(1, int(ceil($length / 300.0)))}]
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        set x [expr {$start_x + $fraction * ($end_x - $start_x)}]
        set y [expr {$start_y + $fraction * ($end_y - $start_y)}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$trunk getName] -location [list $x $y] \
            -buffer_name ${port}_trunk_$index -net_name ${port}_trunk_net_$index
    }
    puts "Scan clock trunk: $port, $count buffers over [format %.0f $length] um"
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# SRAM CLOCKS
# The tree builder gives the SRAMs a shallow tree of their own, which clocked them 2.5 ns before the registers and
# took that much from every write and address path. Their clock pins come off before the tree is built, and each
# goes back on the least loaded leaf that clocks its own output registers, which were on the same clock net.
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set clock_net [$clock_pin getNet]
    set registers {}
    foreach output [$inst getITerms] {
        if {![string match A_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set register [$load getInst]
            set register_clock [$register findITerm CLK]
            if {[[$register getMaster] isSequential] && $register_clock ne "NULL" && [$register_clock getNet] eq $clock_net} {
                lappend registers [$register getName]
            }
        }
    }
    if {![llength $registers]} { error "clock tree: no output register of [$inst getName] shares its clock" }
    lappend sram_leaves [list [$inst getName] $registers]
    $clock_pin disconnect
}

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, on clock nets too, so leaf clusters hold at most 8 sinks. Long root and
# trunk nets get a buffer every 200 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -repair_clock_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16
set_placement_padding -global -left 1 -right 1
detailed_placement

foreach item $sram_leaves {
    lassign $item name registers
    set best ""
    foreach register $registers {
        set leaf [[[$block findInst $register] findITerm CLK] getNet]
        set loads [llength [$leaf getITerms]]
        if {$best eq "" || $loads < [lindex $best 1]} { set best [list $leaf $loads] }
    }
    [[$block findInst $name] findITerm A_CLK] connect [lindex $best 0]
    puts "SRAM clock: $name on [[lindex $best 0] getName], [expr {[lindex $best 1] - 1}] sinks before it"
}
write_db $build/4_1_tree.odb
