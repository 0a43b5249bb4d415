include = ["signoff/windowpane_ra.limits.toml", "signoff/windowpane_ra.common.toml"]
design = "design.json"

# BUILT FILES
# The flow's build folder, build/flow unless a trial is judged with -D flow=build/flow_NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# OWN DECK
# The kit's rule TM2.bR (TopMetal2 space beside lines wider than 5 um over a run of more than 50 um) is in the
# kit's deck that drc runs, but that deck gave no marker on release 1.3's supply ring, whose TopMetal2 wires were
# 10 um wide and 4 um apart, nor on two such lines drawn alone. rules/topmetal2_wide_space.drc stands in for it;
# make topmetal2-rule-bad shows that the script fails on the drawn case that breaks the rule.
[decks]
own = ["rules/topmetal2_wide_space.drc"]

# CLOCK ROOTS AND ROW LIST READS
# No pin carries the roots of scan groups 2 and 3, so a copy of the bench binds a rule to the five clock roots
# and holds each to its clock in func, shift, capture and bist. It also binds a rule to the row list macro, since
# a row pass that reads a slot twice changes no pin. The rules reach inside the design, which the design's own
# bench may not, so this bench counts for coverage and mutants and not at a release.
[[extra_bench]]
top = "windowpane_ra_tb"
files = ["tb/tb_pkg.sv", "tb/tb_record_driver.sv", "tb/tb_result_monitor.sv", "tb/tb_spi_master.sv", "tb/tb_clock_follower.sv",
         "tb/windowpane_ra_tb.sv", "tb/tb_clock_roots.sv", "tb/tb_row_list_reads.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=test_modes", "+test=bist_pass"]
