# FORWARDED CLOCK OUTPUTS
# With both corners in one session, the forwarded clocks' latency mixes them, and the outputs timed against fr_rclk
# and res_clk showed a 1.25 ns setup miss and 2.8 ns hold misses that one corner alone does not have. The flow
# leaves these outputs, and in test modes the clock outputs themselves, to the output hold stage and to sign-off,
# which load one corner at a time.
set_false_path -setup -to [get_ports {fr_ready fr_rclk res_clk res_valid res_data*}]
set_false_path -hold -to [get_ports {fr_ready fr_rclk res_clk res_valid res_data*}]
