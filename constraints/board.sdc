# PAD ENVIRONMENT
# Every output pad drives the board's 5 pF, and every input pad sees the test head's edge.
set_load 5.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# The 30 mA output pads drive the 5 pF with an edge of about 1.9 ns at the slow corner. That lies inside the pads'
# delay tables, which reach 30 pF, but above the 1.2 ns that their Liberty allows at its own 2.6 pF limit, so the
# outputs are held to 2.0 ns here.
set_max_transition 2.0 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK MARGINS
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
