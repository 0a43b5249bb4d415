set input_db $::env(ECO_INPUT)
source $::env(FLOW_DIR)/setup.tcl
source eco/fill.tcl
set block [ord::get_db_block]

# START POSITIONS
# A new logic cell starts at the mean position of the placed cells that its output drives, so that a cone is
# placed from its register back to its sources. A new flip-flop starts at the mean of every placed cell that it
# connects to. Cells that connect only to cells still unplaced take their position in a later pass. Placing the
# cones at the mean of all their pins put read multiplexer cells across the column list macro from their sources,
# and the nets that crossed it kept shorts to its Metal4 supply pins (run 31).
fill_remove
set new {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { lappend new $inst }
}
set added [dict create]
foreach inst $new { dict set added $inst 1 }
set any_pin 0
for {set pass 0} {$pass < 40 && [llength $new] > 0} {incr pass} {
    set later {}
    set placed {}
    foreach inst $new {
        set register [expr {$any_pin || [[$inst getMaster] isSequential]}]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {!$register && ![$iterm isOutputSignal]} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || ![$owner isPlaced]} continue
                if {!$register && ![$other isInputSignal]} continue
                lassign [$owner getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend later $inst
            continue
        }
        lappend placed $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    # A loop of new cells with no placed load is placed at the mean of all its placed neighbours.
    if {[llength $placed] == 0} {
        if {$any_pin} break
        set any_pin 1
        continue
    }
    set any_pin 0
    foreach {inst x y} $placed {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set new $later
}
if {[llength $new] > 0} { error "ECO place: [llength $new] new cells connect to no placed cell" }

# LEGALIZATION
# Every cell of the start database is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {600 120}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
fill_restore $::env(ECO_PREFIX)_fill_place
check_placement
write_db $::env(ECO_OUTPUT)
