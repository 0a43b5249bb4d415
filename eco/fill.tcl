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
