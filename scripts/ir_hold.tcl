set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
            RM_IHPSG13_1P_256x32_c2_bm_bist}
set out $::env(IR_OUT)
set mode $::env(IR_MODE)
set corner $::env(IR_CORNER)
set_thread_count $::env(THREADS)

# CORNER
# One corner a session, as sign-off times them.
array set views {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $views($corner) cells pads memories
read_liberty $platform/lib/sg13g2_$cells.lib
read_liberty $platform/lib/sg13g2_$pads.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_$memories.lib }
read_db $::env(IR_DB)
source $platform/setRC.tcl

# MODE
# Clocks are propagated once the tree is built, and ideal before it.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/$mode.sdc
if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# REPORT
set report $out/hold_${mode}_$corner.rpt
report_worst_slack -min > $report
report_tns -min >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {slew cap} -digits 3 >> $report
set violations [sta::endpoint_violation_count min]
puts "HOLD $mode $corner [sta::format_time [sta::worst_slack_cmd min] 3] $violations"
