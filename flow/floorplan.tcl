set input_netlist $::env(BUILD)/1_synth.v
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The die is fixed at 2,976 um by the die-area goal, and the specification's floorplan (section Area) fills the
# core to 52% within one point with macros and routed cells. Synthesis gives the cells, and scan adds the
# difference between a scan flip-flop and its plain twin. The clock tree, repair, hold and antenna cells then add
# a share: 22.0% in run 34 (920,226 um2 routed against 754,545 after synthesis and scan). The stage stops if that
# estimate leaves 51% to 53%; the layout checks judge the routed design.
set core_side 2256.0
set utilization_low 0.51
set utilization_high 0.53
set growth 1.22
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        if {[$master isSequential] && [string match sg13g2_dfrbp* [$master getName]]} { incr flops }
    }
}
set scan_twin [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_area [expr {$flops * ([$scan_twin getWidth] - [$plain getWidth]) * [$scan_twin getHeight] / double($dbu * $dbu)}]
set placed_area [expr {$macro_area + ($cell_area + $scan_area) * $growth}]
set estimate [expr {$placed_area / ($core_side * $core_side)}]
if {$estimate < $utilization_low || $estimate > $utilization_high} {
    error [format "floorplan: %.0f um2 of macros and cells (growth %.2f) fill %.1f%% of a %.0f um core" \
        $placed_area $growth [expr {100 * $estimate}] $core_side]
}

# A pad ring of 360 um on each side: seal ring 70, bond pad 70, pad cell 180 and core supply ring 40. The
# supply ring itself takes 30 um from the core edge on the east and west, leaving 10 um clear of the pad cells,
# and 31 um from the edge of the rows on the north and south (flow/pdn.tcl). The rows fill 2,252.9 um of the core's
# height, so 11.9 um stay clear on the south and 9.2 um on the north.
set ring 360.0
set die_side [expr {$core_side + 2 * $ring}]
puts [format "Floorplan: cells %.0f um2 (%d flip-flops, scan adds %.0f), macros %.0f um2, core %.0f um, die %.0f um, %.1f%% expected" \
    $cell_area $flops $scan_area $macro_area $core_side $die_side [expr {100 * $estimate}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $ring $ring [expr {$ring + $core_side}] [expr {$ring + $core_side}]]

# ROUTING TRACKS
# Signal layers get the cells' own grid (0.48 um across, 0.42 um up), so pins are reached on track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY CONNECTIONS
# Before the pads abut, so that the ring's rails join the core nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# PAD RING
proc pads_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${pattern}\$" [$inst getName]]} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# Supply pads go in evenly between the signal pads of an edge, three to an edge.
proc spread {signals supplies} {
    set order {}
    set count [llength $signals]
    set slots [expr {[llength $supplies] + 1}]
    set next 0
    for {set index 0} {$index < $count} {incr index} {
        while {$next < [llength $supplies] && $index >= round(($next + 1) * $count / double($slots))} {
            lappend order [lindex $supplies $next]
            incr next
        }
        lappend order [lindex $signals $index]
    }
    return [concat $order [lrange $supplies $next end]]
}

# The core clock pad sits at the middle of the west edge, so that its root net to the group roots at the core
# centre is as short as the edge allows.
set west [spread [concat [pads_matching {u_pad_fr_data_[0-7]}] [pads_matching {u_pad_fr_clk}] \
                         [pads_matching {u_pad_fr_valid}] [pads_matching {u_pad_fr_data_([89]|1[0-5])}]] \
                 {u_pad_vdd_0 u_pad_vss_0 u_pad_vdd_1}]
set north [spread [concat [pads_matching {u_pad_fr_data_(1[6-9]|2[0-9]|3[01])}] \
                          {u_pad_iovdd_0 u_pad_iovss_0} [pads_matching {u_pad_fr_ready}] [pads_matching {u_pad_fr_rclk}]] \
                  {u_pad_vss_1 u_pad_vdd_2 u_pad_vss_2}]
set east [spread [concat [pads_matching {u_pad_res_data_([0-7])}] {u_pad_iovdd_1 u_pad_iovss_1} \
                         [pads_matching {u_pad_res_data_([89]|1[0-5])}] [pads_matching {u_pad_res_valid}] \
                         [pads_matching {u_pad_res_clk}]] \
                 {u_pad_vdd_3 u_pad_vss_3 u_pad_vdd_4}]
set south [spread [concat [pads_matching {u_pad_spi_(sclk|cs_n|mosi|miso)}] [pads_matching {u_pad_rst_n}] \
                          [pads_matching {u_pad_test_mode}] [pads_matching {u_pad_scan_en}] \
                          [pads_matching {u_pad_scan_clk_[ab]}] [pads_matching {u_pad_scan_in_[01]}] \
                          [pads_matching {u_pad_scan_out_[0-2]}]] \
                  {u_pad_vss_4 u_pad_vdd_5 u_pad_vss_5}]
set placed [concat $west $north $east $south]
set all_pads [pads_matching {u_pad_.*}]
if {[llength $placed] != [llength $all_pads] || [llength [lsort -unique $placed]] != [llength $all_pads]} {
    error "pad ring: [llength $placed] pads assigned to edges, [llength $all_pads] in the netlist"
}

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140
place_pads -row IO_WEST $west
place_pads -row IO_NORTH $north
place_pads -row IO_EAST $east
place_pads -row IO_SOUTH $south
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $all_pads
remove_io_rows

# MACROS
# Wrapper names give each macro's role. Table banks take the corners: north-row macros are unrotated with pins
# facing south, south-row macros mirrored with pins facing north.
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set halo 40.0
set row_height 3.78
set site_width 0.48

proc macro_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corners snap to the site and row grid, which is on the manufacturing grid: down for a macro placed
# against the core's north or east edge, up for one placed a halo past its neighbour.
proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $step}]
}

proc place_at {inst x y orientation {direction down}} {
    upvar x0 x0 y0 y0 site_width site_width row_height row_height
    set x [snap $x $x0 $site_width $direction]
    set y [snap $y $y0 $row_height down]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    return $x
}

foreach {bank corner} {0 north_west 1 north_east 2 south_west 3 south_east} {
    set inst [macro_named "u_table\[./\]u_bank${bank}\[./\]"]
    lassign [size_of $inst] width height
    set x [expr {[string match *west $corner] ? $x0 : $x1 - $width}]
    if {[string match north* $corner]} {
        place_at $inst $x [expr {$y1 - $height}] R0
    } else {
        place_at $inst $x $y0 MX
    }
}

# The counter macros face each other across one channel at mid-height that holds the counter-update unit:
# column counters to the west, row counters east of them, and the candidate lists at the east end by the result
# pads. The channel is 300 um, so that 220 um of rows remain between the halos: at 140 um the unit's cells and
# its wires to four macros overflowed global routing. Macros in a row stand 60 um apart, and the last one 60 um
# from the core's east edge, which gives wires to the south half 50% more room than one halo.
set channel 300.0
set gap 60.0
set middle [expr {($y0 + $y1) / 2}]
set rows {
    {u_counters[./]u_col_multi u_counters[./]u_row_multi u_lists[./]u_row_list}
    {u_counters[./]u_col_single u_counters[./]u_row_single u_lists[./]u_col_list}
}
foreach names $rows orientation {R0 MX} {
    set insts {}
    set width 0.0
    foreach name $names {
        set inst [macro_named $name]
        lappend insts $inst
        set width [expr {$width + [lindex [size_of $inst] 0]}]
    }
    set x [expr {$x1 - $gap - $width - $gap * ([llength $insts] - 1) - $site_width * [llength $insts]}]
    set direction down
    foreach inst $insts {
        lassign [size_of $inst] w h
        set y [expr {$orientation eq "R0" ? $middle + $channel / 2 : $middle - $channel / 2 - $h}]
        set x [place_at $inst $x $y $orientation $direction]
        set x [expr {$x + $w + $gap}]
        set direction up
    }
}

# Rows under the macros and their halos are removed, which keeps cells out of the halos.
cut_rows -halo_width_x $halo -halo_width_y $halo

# SCAN FLIP-FLOPS
# Every flip-flop becomes its scan twin before the grid is built. The chains are stitched after global placement.
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $build/2_floorplan.odb
