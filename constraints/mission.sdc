# CORE CLOCK
create_clock -name core_clk -period 10.0 [get_ports fr_clk]

# Both forwarded clocks leave from core-domain group roots through output pads.
create_generated_clock -name fr_rclk -source [get_ports fr_clk] -divide_by 1 [get_ports fr_rclk]
create_generated_clock -name res_clk -source [get_ports fr_clk] -divide_by 1 [get_ports res_clk]

# SPI CLOCK
create_clock -name spi_clk -period 40.0 [get_ports spi_sclk]

# BIST ENABLE
# The collar registers that drive every macro's A_BIST_EN hold the mode's BIST enable.
set_case_analysis $bist_enable [get_pins -of_objects [get_nets -of_objects [get_pins -hierarchical */A_BIST_EN]] \
    -filter "direction == output"]

# FAIL-RECORD PORT
set_input_delay -clock core_clk -max 6.5 [get_ports {fr_valid fr_data*}]
set_input_delay -clock core_clk -min 0.0 [get_ports {fr_valid fr_data*}]
set_output_delay -clock fr_rclk -max 6.5 [get_ports fr_ready]
set_output_delay -clock fr_rclk -min 0.0 [get_ports fr_ready]

# RESULT PORT
set_output_delay -clock res_clk -max 4.5 [get_ports {res_valid res_data*}]
set_output_delay -clock res_clk -min 0.0 [get_ports {res_valid res_data*}]

# SPI PORT
# Mode 0: the master changes spi_mosi and spi_cs_n after the falling edge of spi_sclk, so their delays count
# from that edge and leave half a period before the rising edge that samples them.
set_input_delay -clock spi_clk -clock_fall -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# SCAN PINS
# Outside test mode the tester holds the scan clocks and scan inputs low. They reach only clock multiplexer inputs
# that test_mode deselects and scan inputs that scan_en deselects.
set_case_analysis 0 [get_ports {scan_clk_a scan_clk_b scan_in[0] scan_in[1]}]

# CHIP RESET
# rst_n is asynchronous to every clock. It is bounded to one core period from the pad to the reset pins and the
# reset synchronizers, and has no hold check.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SPI AND CORE CROSSINGS
# The register file takes SPI requests through toggle synchronizers, and their address and data stay still
# while the toggle crosses, so each direction is bounded to one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
# Read data and the status snapshot are held in the core domain from a few core cycles after their request until
# the SPI byte that shifts them out, and frame_armed reaches the SPI frame reset only through an AND with spi_cs_n
# low.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# spi_cs_n reaches the core domain at u_core.u_resets.frame_armed, at its data and reset pins, without a
# synchronizer. That flip-flop only arms the SPI frame reset, and a late value can only meet a fall of spi_cs_n
# with spi_sclk low. In shift it also reaches the scan input of chain 1. It is bounded like an asynchronous
# input, with its 16 ns board delay inside the bound. The bound leaves 14 ns inside the die, because in test
# modes the chain's first flip-flop takes the scan clock about 3 ns after the pad's edge, and the hold delay that
# this input needs there also lies on this path.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

source [file join [file dirname [info script]] board.sdc]
