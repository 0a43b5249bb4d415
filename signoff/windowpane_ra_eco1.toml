include = ["signoff/windowpane_ra.limits.toml", "signoff/windowpane_ra.common.toml", "signoff/windowpane_ra_eco1.frozen.toml"]
design = "build/eco1/design.json"

# BUILT FILES
# The patched sources and their netlist, and the database that the ECO made from release 1.1's.
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# CLOCK ROOTS AND ROW LIST READS
# The same bench as release 1.1's, from the patched copy.
[[extra_bench]]
top = "windowpane_ra_tb"
files = ["build/eco1/src/tb/tb_pkg.sv", "build/eco1/src/tb/tb_record_driver.sv", "build/eco1/src/tb/tb_result_monitor.sv",
         "build/eco1/src/tb/tb_spi_master.sv", "build/eco1/src/tb/tb_clock_follower.sv", "build/eco1/src/tb/windowpane_ra_tb.sv",
         "build/eco1/src/tb/tb_clock_roots.sv", "build/eco1/src/tb/tb_row_list_reads.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=test_modes", "+test=bist_pass"]

# ECO TARGETS
# Setup slack of 0.1 ns in every mode at the slow corner, where release 1.1 had 0.0125 ns.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

# Bounds on the change, from the estimate in the specification's section ECO 1: 442 cells of the copied cones and
# five leaf buffers, about 700 fill cells where they sit, and up to 400 cells of timing repair; 175 dead cells and
# about 1,200 fill cells removed; 713 nets changed by the hookup, and the repair's nets.
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 1600

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 1500
