set input_db $::env(BUILD)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads. The mesh crosses the core on both top
# metals and drops straight to the Metal1 rails. The ring's wires are 10 um wide and run the whole edge, so on
# TopMetal2 (north and south) they keep 5 um apart, the kit's TM2.bR space for lines wider than 5 um over a run of
# more than 50 um. TopMetal1 (east and west) has no such rule and keeps 4 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {4.0 5.0} \
    -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps cross them and are joined to the
# TopMetal1 mesh above.
define_pdn_grid -name macros -macro -cells [list {*}$macros] -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# CORE SUPPLY PADS
# pdngen leaves the core supply pads without straps of their own. No VDD strap enters a VDD pad, whose TopMetal2
# obstruction covers its vdd pin, and on the north and south edges its TopMetal2 pad straps stop 2 um short of the
# ring. That obstruction is the pad's own vdd plate in the kit's layout, so each VDD pad gets a TopMetal2 strap
# over its pin to the VDD ring. A VSS pad's vss rail is on TopMetal1, where a strap can pass under the VDD ring to
# the VSS ring. A strap takes the widest part of the pin that keeps 5 um from other nets sideways, TopMetal2's
# spacing for wide lines, on both top metals.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {round(5.0 * $dbu)}]
set narrowest [expr {round(10.0 * $dbu)}]
array set supply_net {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
array set strap_layer {VDD TopMetal2 VSS TopMetal1}

# Boxes are {xMin yMin xMax yMax}. Index 0 picks the x sides and index 1 the y sides.
proc box_of {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }
proc low {box index} { lindex $box $index }
proc high {box index} { lindex $box [expr {$index + 2}] }

proc overlaps {first second} {
    expr {[low $first 0] < [high $second 0] && [low $second 0] < [high $first 0] &&
          [low $first 1] < [high $second 1] && [low $second 1] < [high $first 1]}
}

proc grow {box dx dy} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

# Supply wires as {net metal box cut}. A via is listed once for each of its metals, with its cut layer.
proc supply_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    lappend shapes [list [$net getName] [[$sbox getTechLayer] getName] [box_of $sbox] {}]
                    continue
                }
                set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
                set cut [[[$via getBottomLayer] getUpperLayer] getName]
                foreach metal [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend shapes [list [$net getName] [$metal getName] [box_of $sbox] $cut]
                }
            }
        }
    }
    return $shapes
}

# The widest part of {low high} outside the blocked intervals
proc widest_free {low high blocked} {
    set best {}
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
        lassign $span from to
        set top [expr {min($from, $high)}]
        if {$top > $low && ($best eq {} || $top - $low > [lindex $best 1] - [lindex $best 0])} {
            set best [list $low $top]
        }
        set low [expr {max($low, $to)}]
    }
    return $best
}

# Single-cut vias on the cut pitch over a box, skipping places within a cut space of the vias already there
proc fill_vias {swire via box existing} {
    set cut [[$via getBottomLayer] getUpperLayer]
    set pitch [expr {[$cut getWidth] + [$cut getSpacing]}]
    set reach [expr {[$cut getWidth] / 2 + [$cut getSpacing]}]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set half 0
    foreach shape [$via getBoxes] { set half [expr {max($half, [$shape xMax], [$shape yMax])}] }
    foreach index {0 1} {
        set steps($index) [expr {([high $box $index] - [low $box $index] - 2 * $half) / $pitch}]
        set first($index) [expr {([low $box $index] + [high $box $index] - $steps($index) * $pitch) / 2 / $grid * $grid}]
    }
    set count 0
    for {set column 0} {$column <= $steps(0)} {incr column} {
        for {set row 0} {$row <= $steps(1)} {incr row} {
            set x [expr {$first(0) + $column * $pitch}]
            set y [expr {$first(1) + $row * $pitch}]
            set keep [grow [list $x $y $x $y] $reach $reach]
            set free 1
            foreach other $existing {
                if {[overlaps $keep $other]} { set free 0 }
            }
            if {$free} {
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr count
            }
        }
    }
    return $count
}

set shapes [supply_shapes]
set joined 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists supply_net($master)]} { continue }
    set net_name $supply_net($master)
    set net [$block findNet $net_name]
    set layer_name $strap_layer($net_name)
    set layer [$tech findLayer $layer_name]

    # Across is the box index of the coordinate that runs from the pad to the core, along the other one.
    set pad [box_of [$inst getBBox]]
    set across [expr {[high $pad 0] <= [$core xMin] || [low $pad 0] >= [$core xMax] ? 0 : 1}]
    set along [expr {1 - $across}]
    set inward [expr {[low $pad $across] < [low [box_of $core] $across] ? 1 : -1}]

    # The pin on the strap layer nearest the core, and the nearest ring wire of the net beyond it
    set pin {}
    foreach pair [[$inst findITerm [string tolower $net_name]] getGeometries] {
        lassign $pair pin_layer rect
        if {[$pin_layer getName] ne $layer_name} { continue }
        if {$pin eq {} || $inward * [low [box_of $rect] $across] > $inward * [low $pin $across]} { set pin [box_of $rect] }
    }
    set ring {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} { continue }
            set box [box_of $sbox]
            if {$pin eq {} || [low $box $along] > [low $pin $along] || [high $box $along] < [high $pin $along] ||
                $inward * ([low $box $across] - [low $pin $across]) <= 0} { continue }
            if {$ring eq {} || $inward * [low $box $across] < $inward * [low $ring $across]} {
                set ring $box
                set ring_layer [[$sbox getTechLayer] getName]
            }
        }
    }
    if {$pin eq {} || $ring eq {}} { error "power grid: no $layer_name pin or $net_name ring for [$inst getName]" }

    # A pad that one of pdngen's straps already joins to its ring keeps it.
    set strapped 0
    foreach shape $shapes {
        lassign $shape other metal box cut
        if {$other eq $net_name && $cut eq {} && $box ne $ring && [overlaps $box $pin] && [overlaps $box $ring]} {
            set strapped 1
        }
    }
    if {$strapped} {
        puts "Supply pad [$inst getName]: joined to the $net_name ring by pdngen"
        incr joined
        continue
    }

    # The strap runs from the pin's outer edge across the whole ring wire.
    set ends [lsort -integer [list [low $pin $across] [high $pin $across] [low $ring $across] [high $ring $across]]]
    set lane $pin
    lset lane $across [lindex $ends 0]
    lset lane [expr {$across + 2}] [lindex $ends end]
    set spacing [$layer getSpacing]
    set reach [expr {$across == 0 ? [grow $lane $spacing $clearance] : [grow $lane $clearance $spacing]}]
    set blocked {}
    foreach shape $shapes {
        lassign $shape other metal box
        if {$other ne $net_name && $metal eq $layer_name && [overlaps $reach $box]} {
            lappend blocked [list [expr {[low $box $along] - $clearance}] [expr {[high $box $along] + $clearance}]]
        }
    }
    set width [widest_free [low $pin $along] [high $pin $along] $blocked]
    if {$width eq {} || [lindex $width 1] - [lindex $width 0] < $narrowest} {
        error "power grid: no room for a $layer_name strap from [$inst getName] to the $net_name ring"
    }
    # A top-metal line over 30 um wide needs slits (the kit's Slt.c rules), so a wider span is cut to 29 um at
    # its middle.
    set widest [expr {round(29.0 * $dbu)}]
    set grid [$tech getManufacturingGrid]
    if {[lindex $width 1] - [lindex $width 0] > $widest} {
        set middle [expr {([lindex $width 0] + [lindex $width 1]) / 2 / $grid * $grid}]
        set width [list [expr {$middle - $widest / 2}] [expr {$middle + $widest / 2}]]
    }
    set strap $lane
    lset strap $along [lindex $width 0]
    lset strap [expr {$along + 2}] [lindex $width 1]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer {*}$strap STRIPE

    # Vias where the strap crosses a ring wire on the other top metal
    set cuts 0
    if {$ring_layer ne $layer_name} {
        foreach candidate [$tech getVias] {
            if {[lsort [list [[$candidate getBottomLayer] getName] [[$candidate getTopLayer] getName]]] eq
                [lsort [list $layer_name $ring_layer]]} { set via $candidate }
        }
        set cut [[[$via getBottomLayer] getUpperLayer] getName]
        set crossing [list [expr {max([low $strap 0], [low $ring 0])}] [expr {max([low $strap 1], [low $ring 1])}] \
                           [expr {min([high $strap 0], [high $ring 0])}] [expr {min([high $strap 1], [high $ring 1])}]]
        set existing {}
        foreach shape $shapes {
            lassign $shape other metal box shape_cut
            if {$shape_cut eq $cut && [overlaps $crossing $box]} { lappend existing $box }
        }
        set cuts [fill_vias $swire $via $crossing $existing]
        if {$cuts == 0} { error "power grid: no room for vias where the strap of [$inst getName] meets its ring" }
    }
    puts [format "Supply pad %s: %s strap %.1f um wide to the %s ring on %s, %d vias" [$inst getName] $layer_name \
        [expr {([lindex $width 1] - [lindex $width 0]) / double($dbu)}] $net_name $ring_layer $cuts]
    incr joined
}
if {$joined != 12} { error "power grid: $joined core supply pads joined to the ring, not 12" }

global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "power grid: $net is not connected throughout" }
}

write_db $build/3_pdn.odb
