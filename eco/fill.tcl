# FILL CELLS OF AN ECO
# Fill is taken out while cells move, and put back afterwards. A fill cell that comes back with the master and
# place of one of the start database keeps that one's name, and the others take the ECO's prefix, so that the
# frozen check sees only the fill that the ECO really changed.
proc fill_remove {} {
    set ::eco_fill [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            dict set ::eco_fill "[[$inst getMaster] getName] [$inst getLocation]" [$inst getName]
        }
    }
    remove_fillers
}

proc fill_restore {tag} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    set new {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend new $inst }
    }
    set count 0
    foreach inst $new {
        $inst rename ${tag}_unsorted_$count
        incr count
    }
    set kept 0
    set added 0
    foreach inst $new {
        set key "[[$inst getMaster] getName] [$inst getLocation]"
        if {[dict exists $::eco_fill $key]} {
            $inst rename [dict get $::eco_fill $key]
            incr kept
        } else {
            $inst rename ${tag}_$added
            incr added
        }
    }
    puts "ECO fill: $kept fill cells back in their places, $added new"
}

# ANTENNA DIODES OF AN ECO
# repair_antennas legalizes its diodes, which finds no room while fill stands (run 32: DPL-0036 in the route
# stage) and would move start cells. So fill is taken out, every placed cell is locked while the diodes are put in,
# and fill comes back only after the stage's last detailed route: the router hears of every cell made in its
# session and looks it up by name at its next run, so a cell renamed in between stops it (DRT-0297 in run 32), and
# fill_restore renames what it places. The diodes keep their names until the stage's end for the same reason.
set ::eco_fill_out 0
proc eco_antenna_repair {} {
    set block [ord::get_db_block]
    if {!$::eco_fill_out} {
        fill_remove
        set ::eco_fill_out 1
    }
    set before [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend held $net
            $net setDoNotTouch 0
        }
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    foreach net $held { $net setDoNotTouch 1 }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    # The detailed router does not join a new pin to a net's old wires (run 32), so each net with a new diode loses
    # its wires and is routed again whole.
    set count 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            incr count
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO antennas: $count diodes on [dict size $nets] nets, which are routed again"
}

# Puts back the fill that antenna repair took out, after the stage's last detailed route.
proc eco_antenna_fill {tag} {
    if {$::eco_fill_out} {
        fill_restore $tag
        set ::eco_fill_out 0
    }
}
