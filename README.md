# Windowpane-RA

Windowpane-RA is a redundancy-analysis chip for DRAM devices with on-die SEC ECC (128 data and 8 check bits
per codeword), for one site of a wafer-test head. It takes the fail records of a repair region of 4,096 rows
by 16 codewords at one record every two cycles, keeps them in a four-way codeword table, and then picks spare
rows and spare columns (16 of each) until no codeword has two failing bits left. It is one flat chip in IHP
SG13G2: a 100 MHz core, ten single-port SRAM macros and about 33,000 standard cells inside an 84-pad ring, with
full scan in four staggered groups, clock gating and March BIST on every macro.

**The design is not signed off.** Setup and hold are met in every mode at both corners on the final design (run
18), with the clock tree inside its insertion-delay and port-skew limits and the die at its planned 2,976 um; one
clock pin still exceeds the clock-slew limit, the mutant score is short, the netlist scan flush misses 17 captures,
and the allocation step after a list rebuild is long. The table below names every miss, and each stands in
signoff/pending with its figure and cause.

<img src="runs/layout.png" alt="routed layout" width="360">

## Targets and results

The figures come from the final routed design of run 18 (runs/18_final_design.rst): the RTL frozen at commit
f19da3b; synthesis to detailed routing and the ECO's first three rounds from a clean checkout of commit a6543fb
(run 17, runs/17_clean_signoff.rst); ECO rounds 4 to 8 with the ECO script of commits cacc1e6 and 2214959; and the
finish stage, GDS, `signoff run signoff/windowpane_ra.toml -j 8 --record` and the project's own checks from
`make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit 2214959, all at `THREADS=8`. Run 17 is the last
`make signoff` from a clean checkout: it differs from run 18 only after the ECO's third round, and its misses are
in its record.

| target (slow corner 1.08 V, 125 C, 5% OCV) | limit | measured | source |
|---|---|---|---|
| core clock `core_clk`, setup, every mode | 10 ns, slack >= 0 | met: worst +0.003 ns in `func` and `bist`, +0.033 ns in `shift`, +9.28 ns in `capture` | sign-off slack, run 18 |
| hold at the slow and fast corners, every mode | >= 0 | met: worst +0.003 ns at the fast corner in every mode, +0.015 ns at the slow corner | sign-off slack, run 18 |
| fail-record port (6.5 ns outside), result port (4.5 ns), SPI and test pins (16 ns) | slack >= 0 | met, with `fr_rclk` and `res_clk` as generated clocks in shift and capture (72 of 72 slack items) | sign-off slack, run 18 |
| slew, capacitance and fanout | the kit's limits | met (37 of 37 items) | sign-off electrical, run 18 |
| parasitics and routing | every net extracted and connected | met: every loaded net extracted at every corner (parasitics 3 of 3), no open net (routing 4 of 4) | sign-off parasitics and routing, run 18 |
| clock slew at the typical corner | 150 ps | 1 of 8,042 clock pins over in every mode, 202 ps at `u_columns.pair_bit[1]` (miss) | sign-off clocks, run 18 |
| clock insertion delay | < 3.5 ns (3.2 ns planned) | 1.94 to 3.04 ns slow, 0.84 to 1.41 ns fast | scripts/check_insertion_delay.py, run 18 |
| skew at the port registers | 3% of the period with macros, or 500 ps | `func` 0.374 ns slow, 0.177 ns fast (45 port registers); every port-register skew item of sign-off's clocks check passes, test modes included | scripts/check_port_skew.py; sign-off clocks, run 18 |
| hold buffers | < 8% of cell area | 4.29% (2,385 cells, 38,788 um2) | scripts/layout_figures.tcl of db42084, run 18 |
| fail-record throughput | <= 2.0 cycles per record | 2.000 | bench `+test=workload`, run 18 |
| allocation step, not contended | <= 1,100 cycles | column steps 1,070, row steps 336; a step after a list rebuild 6,293 to 6,761 (miss) | bench, run 18; rebuild figure from the bench of f19da3b |
| ingress latency, pad register to table write | <= 6 cycles | 6 edges for all 721 table writes | `make ingress-latency` in CI |
| cells | about 31,000 | 33,172 after synthesis (31,233 logic cells, 8,042 flip-flops) | sign-off size check, run 18 |
| utilization, routed | 52% within one point | 52.85% (904,634 um2 of cells, 1,735,332 um2 of macros, core 2,236 by 2,234 um) | scripts/check_utilization.py, run 18 |
| die | 2,976 um square (8.80 to 8.86 mm2) | 2,976 um square, 8,856,576 um2 | sign-off goals (4 of 4), run 18 |
| signal routing layers | Metal1 to Metal5 inside the pad ring | 0 of 44,211 routed signal nets above Metal5 | scripts/check_signal_layers.py, run 18 |
| static IR drop per rail at 1.25 times the workload | < 2% | recount sweep 0.39% on `VDD` and `VSS`, scan shift 0.20% and 0.21%; BIST 0.47% and 0.45% as a figure | scripts/ir_drop.py, run 18 (runs/ir_and_hold.txt); sign-off ir passes (2 of 2) |
| scan flush through four chains, shift-capture-shift | passes | 17 errors (miss): 17 flip-flops of `u_table.bank_held` hold an unknown value after capture, because their gated clock went unknown; shifts clean, chains of 1,703, 1,954, 2,388 and 1,997 | scripts/scan_flush.py on the final netlist, run 18 |
| BIST on the netlist, clean and with an injected fault | passes, and the faulty macro alone fails | passes | scripts/bist_netlist.py on the final netlist, run 18 |
| no unknown control output after reset (Icarus, four states) | none | none in 3,261 checks | scripts/xcheck.py on the final netlist, run 18 |
| bench on the synthesized and final netlists | passes | passes, 24 of 24 runs | sign-off gatesim, run 18 |
| coverage of the RTL | 90% of lines and of branches | passes, 3 of 3 items (99.49% of lines and 99.20% of branches in run 12; the figures of this run are in its report) | sign-off coverage, run 18 |
| mutants | 26 of 30, and 14 of 20 in control logic | 24 of 30 (miss), 1 more proved equivalent; the control-logic item passes | sign-off mutants, run 18 |
| DRC and LVS of the final GDS | no marker; every pin on its net | met: DRC 3 of 3, every deck to its end, density included (1,016 markers inside the pad cells' black boxes, where a bond pad meets its I/O cell, not counted by the check); LVS 27 of 27 | sign-off drc and lvs, run 18 |
| full sign-off | SIGNOFF PASS | not signed off: `SIGNOFF OPEN windowpane_ra (not signed off): 27 passed; open: mutants, clocks`, both on the pending list | run 18 |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d; nothing in this
repository replaces any of its checks), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3.11 with pytest, GNU make, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`
with the OpenROAD flow platform files at `$FLOW_HOME/platforms/ihp-sg13g2` (read at run time, never copied).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the ingress latency test and its bad case, the flow through global placement with the floorplan check and `signoff run --early`, and the floorplan check's bad case; ends with one line `ci: N passed, N failed` |
| `scripts/tree_trial.sh PLACED_ODB OUT [CTS_SETTING=value ...]` | a clock-tree trial on a placed database: insertion, port skew and clock-pin slew on placement estimates |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, the post-route ECO, fill, extraction and GDS, in build/flow (`BUILD=` another folder, `THREADS=` the thread count) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/windowpane_ra.toml` (with `SIGNOFF_ARGS`, such as `--record`) beside the project's own checks on the final database and netlist |
| `make handoff` | the hand-off views from the final database, in build/handoff (below) |
| `make pinout` | rewrites doc/pinout.rst from the final database |
| `make layout-checks`, `make scan-flush`, `make bist-netlist`, `make xcheck`, `make ir-drop` | the project's own checks (each has a `-bad` target that runs it on a faulty input and must fail) |
| `make ingress-latency` | the ingress latency test on the RTL (`make ingress-latency-bad` sets its limit to 5 edges and must fail) |
| `python3 model/make_vectors.py` | regenerates the bench vectors in tb/vectors from tests/cases |

build/ is the output folder. A developer may link it to a cache folder, and a clean checkout makes it.

## Hand-off views

`make handoff` writes these from the final database (build/flow/6_final.odb). They are not committed.

| view | corner | file in build/handoff |
|---|---|---|
| GDS with seal ring and fill | | windowpane_ra.gds |
| LEF abstract, every bond pad a TopMetal2 pin | | windowpane_ra.lef |
| Liberty, functional mode | slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C | windowpane_ra_slow_1p08V_125C.lib, windowpane_ra_typ_1p20V_25C.lib, windowpane_ra_fast_1p32V_m40C.lib |
| routed netlist with scan chains, without physical-only cells | | windowpane_ra.v |
| SPEF, extracted as sign-off extracts | the three corners above | windowpane_ra_slow_1p08V_125C.spef, windowpane_ra_typ_1p20V_25C.spef, windowpane_ra_fast_1p32V_m40C.spef |
| SDC of the four modes and the files they source | | sdc/func.sdc, sdc/shift.sdc, sdc/capture.sdc, sdc/bist.sdc, sdc/board.sdc, sdc/mission.sdc, sdc/test.sdc, and sdc/windowpane_ra_func.sdc as OpenROAD read it |

The Windowpane-RA integration notes give supplies, reset order, clocks per mode and the board assumptions, and
the Windowpane-RA pinout gives every pad.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `windowpane_ra` with its pad ring, core `wp_core` |
| tb/ | the self-checking top-level testbench and its vectors (generated by model/make_vectors.py), the clock-root rule of its extra copy, and the ingress latency test |
| model/ | the Python reference model |
| tests/ | model tests, the region maps in tests/cases, netlist testbenches in tests/netlist, and the bad inputs of the project's own checks |
| constraints/ | SDC of the four modes `func`, `shift`, `capture` and `bist` |
| flow/ | OpenROAD Tcl stages and Python-on-OpenDB scripts, synthesis to GDS and hand-off views |
| scripts/ | the project's own checks: floorplan, scan flush, BIST and four-state netlist runs, insertion delay, hold buffers, utilization, port skew, signal layers, IR drop, pinout |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review, pinout and integration notes |
| runs/ | the run table and a record of each run that decided something |

## Verification

The bench in tb/ was written from the specification alone. Its runs compare every result word with the
reference model's vectors and check the port rules and the allocation-step limit as assertions. The bench
toggles `fr_clk` and `spi_sclk` only, so design.json gives the scan clocks no period: scan shift and capture are
simulated on the netlist by scripts/scan_flush.py, which signoff does not do.

No pin carries the clock roots of scan groups 2 and 3. A copy of the bench, listed as an extra bench in
signoff/windowpane_ra.toml, adds tb/tb_clock_roots.sv, which binds a rule to the five clock roots and holds each
to the clock and edge that the specification's test-mode table gives its group in func, shift, capture and bist.
The rule reaches inside the design, which the design's own bench may not, so the copy counts for coverage and
mutants but not at a release. With it the mutants check catches 26 of 30 (26 needed) and 19 of 20 in control
logic. The design's own bench alone catches 25 of 30, one short of what a release needs.

The RTL is frozen at commit f19da3b (the specification, section RTL freeze). From then on an RTL change needs a
reason from a report, a review finding or a failing test.

What was run on the final design (run 18):

- `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit 2214959 on the databases described above: `signoff run
  signoff/windowpane_ra.toml -j 8 --record`, which also runs the bench in gate simulation on the synthesized and
  the final netlist, beside `make layout-checks`, `make ir-drop`, `make scan-flush`, `make bist-netlist` and
  `make xcheck` with `NETLIST_DB=build/flow/6_final.odb IR_SPEF=build/flow/6_final.spef`. The sign-off run ended
  `SIGNOFF OPEN windowpane_ra (not signed off): 27 passed; open: mutants, clocks`, and runs/signoff.csv holds its
  figures.
- Each own check's `-bad` target, which must fail and did, and `make pinout`, `make pinout-bad`,
  `make layout-picture`, `make picture` and `make handoff` on the final database.
- CI (`.ci/run` with an empty HOME in a clean clone of commit 906cba9, whose flow is the final one):
  `ci: 6 passed, 0 failed`, in 16 minutes.

## Open items

The design is not signed off. Every item below stands in signoff/pending with its figure and cause.

- The netlist scan flush misses 17 captures: in the capture cycle, bank 0's read register takes a word that no
  write reached, and its unknown value passes through the table update into the write-data clock gate of bank 2,
  whose clock then goes unknown. On silicon the outcome depends on the macros' power-up contents. The fix, a clock
  gate that holds each SRAM read register in capture, changes frozen RTL and needs a run from synthesis on.
- The allocation step after a list rebuild takes 6,293 to 6,761 cycles against 1,100, and the ranking passes its
  lists one entry a cycle where the specification's sizing plans 32.
- The final design (run 18) is not a rebuild from a clean checkout at one commit: its ECO rounds 4 to 8 ran on run
  17's databases with later commits' ECO script. `make signoff` from a clean checkout of the final commit has not
  finished yet: run 19, started at commit 906cba9, reached the GDS stream and ended there when its machine was
  replaced, and its build folder was lost with it; run 20, from a clean checkout of commit f8e5d92 at `THREADS=8`,
  was in the flow when this was written.
