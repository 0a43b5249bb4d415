# Windowpane-RA

Windowpane-RA is a redundancy-analysis chip for DRAM devices with on-die SEC ECC (128 data and 8 check bits
per codeword), for one site of a wafer-test head. It takes the fail records of a repair region of 4,096 rows
by 16 codewords at one record every two cycles, keeps them in a four-way codeword table, and then picks spare
rows and spare columns (16 of each) until no codeword has two failing bits left. It is one flat chip in IHP
SG13G2: a 100 MHz core, ten single-port SRAM macros and about 33,000 standard cells inside an 84-pad ring, with
full scan in four staggered groups, clock gating and March BIST on every macro.

**Release 1.4 (commit ebb156e's flow with the sign-off configuration of e451c37, run 37) is not signed off.**
Release 1.4 is release 1.3 with the supply ring's two TopMetal2 wires, on the north and south edges, 5 um apart
instead of 4: 10 um wide and side by side over the whole edge, they broke the kit's rule TM2.bR (TopMetal2 space
beside lines wider than 5 um over a run of more than 50 um is 5 um), at one place on each edge. The kit's deck that
the sign-off command runs holds TM2.bR but gave no marker there, so the own deck rules/topmetal2_wide_space.drc
stands in for that rule inside the sign-off configuration (section Open items). The RTL, the constraints and every
other stage are release 1.3's, and run 37 gave run 35's timing, area and power figures.

Release 1.3 is a new layout of release 1.2's function with four repairs: a chip reset inside an SPI frame no longer lets the rest of the frame act as a new
frame, the list build's first pass spends no cycle on a line that the list cannot take, the status byte crosses
to the SPI clock as one snapshot a frame, and `spi_mosi` and `spi_cs_n` are timed from the falling edge of
`spi_sclk`, as mode 0 launches them (the specification, sections Resets, Step time and Budgets, and the interface
specification, sections SPI port and Colliding requests). ECO 1's patches are now part of rtl/, tb/, model/ and
tests/, so `make finish` builds the design from synthesis. The first layout of these sources (run 34, commit
9323154) filled 53.17% of the core, so run 35 lays them out again in a core of 2,256 um inside the same 2,976 um
die (the specification, section Area). One `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of
commit ebb156e with an empty build folder, brought to commit e451c37 before its sign-off stage, gave, as printed:

- release 1.4 (run 37): `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record`

Every check passed but the goals, which stay open on the step goal of the pending list. The mutants check passes
with the extra bench (26 of 30); the design's own bench alone catches 80%, under a release's bar. The project's own
checks all passed but `make step-time` (the step goal's miss), and the utilization is 52.13%, within the
specification's 52% within one point (run 34: 53.17%).

ECO 1's scripts and patches (eco/, signoff/windowpane_ra_eco1.toml and its frozen table) are outside the build
and CI. They build release 1.2 at commit 25fbb1a: `make finish THREADS=8`, then `make eco1-finish THREADS=8`.

To build release 1.4: `make finish THREADS=8` (build/flow). The thread count is part of the result: the flow's
databases repeat byte for byte at a fixed count.

| release | commit | run | sign-off verdict |
|---|---|---|---|
| 1.0 | 69ca214 | run 24; run 28 at cc9acc0 rebuilt its final database byte for byte | run 24: `SIGNOFF FAIL`, on mutants alone; run 28: `SIGNOFF PASS`, with a step figure that left out the rebuild |
| 1.1 | f067a14 | run 30; run 33 rebuilt its final database byte for byte | run 30: `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record`; run 33: the same |
| 1.2 (1.1 with ECO 1) | b95abd6 | run 33 (A: sign-off in the working checkout; B: make signoff from a clean checkout, whose ECO level ran out of memory) | run 33 A: `SIGNOFF OPEN windowpane_ra_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record` |
| 1.3 | 43b0183 | run 35 (run 34 at 9323154 was its first layout, with 53.17% utilization); run 36 rebuilt its final database byte for byte from an empty build folder | run 35: `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record`; run 36: `SIGNOFF OPEN windowpane_ra (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults`; run 34: `SIGNOFF FAIL windowpane_ra (not signed off): 27 passed; failed: mutants; open: goals; not applicable: frozen, rebuilt, levels, faults, record` |
| 1.4 | ebb156e (flow), e451c37 (sign-off configuration) | run 37, from an empty build folder | run 37: `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record` |

<img src="runs/layout.png" alt="routed layout of release 1.4" width="360"> <img src="runs/ring_south.png" alt="supply ring at the middle of the south edge, TopMetal1 and TopMetal2, release 1.4" width="360">

The second picture (`make ring-picture`) shows the supply ring at the middle of the south edge on TopMetal1 and
TopMetal2 alone, with the VDD pad's strap.

## Targets and results

Every figure is release 1.4's and comes from run 37 (runs/37_release_1_4.rst): the sign-off command's figures
from its `signoff run signoff/windowpane_ra.toml -j 8 --record` inside `make signoff`, and the project's own checks
from the same `make signoff`, but `make ir-drop` and `make topmetal2-rule`, which ran by hand on the same final
database (sha256 a5025fe13dbd), as did the pinout, the pictures and the hand-off views. Run 37 gave every figure of
run 35 (release 1.3), to the last digit printed, but the DRC's time and the IR drop's millivolts
(runs/ir_and_hold.txt). The figure of
run 34, the first layout of release 1.3's sources, follows in brackets where it bears on that release's change;
release 1.2's table is in the README of commit 25fbb1a.

| target (slow corner 1.08 V, 125 C, 5% OCV) | limit | measured | source |
|---|---|---|---|
| core clock `core_clk`, setup, every mode | 10 ns, slack >= 0 | met: worst +0.0693 ns in `func` and `bist` (u_core.spare_is_col to the clock gate u_core.u_table.u_slice1.g_spare[6].u_col_gate), +0.0924 ns in `shift`, +9.42 ns in `capture` (run 34: +0.0279 ns) | sign-off slack |
| hold at the slow and fast corners, every mode | >= 0 | met: worst +0.0006 ns at the fast corner, +0.1203 ns at the slow corner, in every mode (run 34: +0.0005 ns fast) | sign-off slack |
| fail-record port (6.5 ns outside), result port (4.5 ns), SPI and test pins (16 ns) | slack >= 0 | met (72 of 72 slack items); `spi_mosi` and `spi_cs_n` timed from the falling edge of `spi_sclk`: setup +1.480 ns slow, hold +20.131 ns fast | sign-off slack; `make spi-inputs` |
| slew, capacitance and fanout | the kit's limits | met (37 of 37 items) | sign-off electrical |
| parasitics and routing | every net extracted and connected | met: parasitics 3 of 3, routing 4 of 4 | sign-off parasitics and routing |
| clock slew at the typical corner, skew at the port registers | 150 ps; 3% of the period with macros, or 500 ps | met: clocks 29 of 29 in every mode | sign-off clocks |
| clock insertion delay | < 3.5 ns (3.2 ns planned) | met: 1.82 to 2.82 ns slow, 0.77 to 1.33 ns fast | scripts/check_insertion_delay.py |
| skew at the port registers, own figure | 0.5 ns | `func` 0.263 ns slow, 0.152 ns fast (46 port registers, `fr_ready_out` the furthest from the mean) | scripts/check_port_skew.py |
| hold buffers | < 8% of cell area | 3.42% (1,926 cells, 31,282 um2; run 34: 3.86%) | scripts/layout_figures.tcl |
| fail-record throughput | <= 2.0 cycles per record | 2.000 | bench `+test=workload` |
| allocation step, not contended | <= 1,100 cycles | missed: a step with a list rebuild takes at most 7,978 cycles by the specification's derivation (section Step time), and the longest measured whole is 6,759 cycles (`review`, case refill_full_lists; 6,300 and 6,291 in `full_list` and `workload`, 7,765 in `rebuild_bound`); a step without a rebuild takes at most 363 cycles (row) or 1,089 (column) by the same derivation, and at most 1,070 in the bench's runs | sign-off goals (bench `step_cycles`); `make step-time` |
| ingress latency, pad register to table write | <= 6 cycles | 6 edges for all 721 table writes (the RTL of commit 8c044d1, which the repairs leave on this path) | `make ingress-latency` |
| cells | about 31,000 | 32,163 logic cells, 34,099 after synthesis with buffers and ties, 8,104 flip-flops (1.2: 31,867, 33,800, 8,069); sign-off size 2 of 2 | sign-off size check |
| utilization, routed | 52% within one point | met: 52.13% (914,146 um2 of cells, 1,735,332 um2 of macros, core 2,256.0 by 2,252.9 um; run 34: 53.17% in a core of 2,236 um) | scripts/check_utilization.py |
| die | 2,976 um square (8.80 to 8.86 mm2) | 2,976 um square, 8,856,576 um2 | sign-off goals |
| signal routing layers | Metal1 to Metal5 inside the pad ring | 0 of 44,924 routed signal nets above Metal5 | scripts/check_signal_layers.py |
| scan groups, flip-flops per chain | 24% to 26% each | 2,061, 1,992, 2,054 and 1,997 of 8,104 (25.4%, 24.6%, 25.3%, 24.6%) | scripts/scan_flush.py on the final netlist |
| static IR drop per rail at 1.25 times the workload | < 2% | met: recount sweep 0.39% on `VDD` and 0.38% on `VSS`, scan shift 0.18% and 0.20%; BIST 0.46% and 0.47% as a figure (runs/ir_and_hold.txt); sign-off ir 2 of 2 | scripts/ir_drop.py; sign-off ir |
| scan flush through four chains, shift-capture-shift | passes | passes: chains of 2,061, 1,992, 2,054 and 1,997, every flop checked after the hand-over, the capture and the unload | scripts/scan_flush.py on the final netlist |
| BIST on the netlist, clean and with an injected fault | passes, and the faulty macro alone fails | passes | scripts/bist_netlist.py on the final netlist |
| no unknown control output after reset (Icarus, four states) | none | none in 3,261 checks | scripts/xcheck.py on the final netlist |
| status byte with synchronizers that resolve an edge early or late | every byte a state that the core held | met: 0 bad bytes in six seeds, 2,822 to 2,825 polls each, with 8 to 10 frames across each region end, verdict and BIST end | `make status-crossing` |
| bench on the synthesized and final netlists | passes | passes, 24 of 24 runs | sign-off gatesim |
| coverage of the RTL | 90% of lines and of branches | passes: 99.5% of lines and 99.2% of branches by the design's own bench | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | met: 26 of 30 (86.7%) with the extra bench, 1 proved equivalent, and 19 of 20 in control logic; 80.0% by the design's own bench alone, under the 85% that binds at a release (control 95.0%) | sign-off mutants |
| DRC and LVS of the final GDS | no marker; every pin on its net | met: DRC 4 of 4, every deck to its end with density, the own deck among them, in 4,978 s (1,016 markers inside the pad cells' black boxes, where a bond pad meets its I/O cell, not counted by the check); LVS 27 of 27 | sign-off drc and lvs |
| TopMetal2 space beside lines wider than 5 um over a run of more than 50 um (the kit's rule TM2.bR) | 5 um | met: 0 markers (release 1.3: 2, one on each of the north and south edges, where the ring's wires were 4 um apart) | own deck rules/topmetal2_wide_space.drc, in sign-off drc (`own/topmetal2_wide_space`) and `make topmetal2-rule` |
| full sign-off | SIGNOFF PASS | not met: `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record` | sign-off |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d; nothing in this
repository replaces any of its checks), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3.11 with pytest, GNU make, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`
with the OpenROAD flow platform files at `$FLOW_HOME/platforms/ihp-sg13g2` (read at run time, never copied).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the ingress latency test and its bad case, the flow through global placement with the floorplan check and `signoff run --early`, the floorplan check's bad case, the SPI input check and its bad case on the placed database, and the TopMetal2 rule's bad cases; ends with one line `ci: N passed, N failed` |
| `scripts/tree_trial.sh PLACED_ODB OUT [CTS_SETTING=value ...]` | a clock-tree trial on a placed database: insertion, port skew and clock-pin slew on placement estimates |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, the post-route ECO, fill, extraction and GDS, in build/flow (`BUILD=` another folder, `THREADS=` the thread count) |
| `make signoff` | the design from a clean checkout to GDS, then `signoff run` on signoff/windowpane_ra.toml (with `SIGNOFF_ARGS`, such as `--record`), beside the project's own checks on the final database and netlist |
| `make handoff` | the hand-off views from the final database, in build/handoff (below) |
| `make pinout` | rewrites doc/pinout.rst from the final database |
| `make spi-inputs` | times `spi_mosi` and `spi_cs_n` in `func` and `bist` at both corners and fails on a path launched from the rising edge of `spi_sclk` or with negative slack (`SPI_DB`, `SPI_SPEF`; `make spi-inputs-bad` runs it on the constraints without `-clock_fall` and must fail) |
| `make status-crossing` | the bench's status_coherent run with tb/wp_sync_jitter.sv in place of every synchronizer, six seeds; fails on a status byte that shows a state the core did not hold |
| `make layout-checks`, `make scan-flush`, `make bist-netlist`, `make xcheck`, `make ir-drop` | the project's own checks (each has a `-bad` target that runs it on a faulty input and must fail) |
| `make topmetal2-rule` | the kit's rule TM2.bR (TopMetal2 space beside lines wider than 5 um over a run of more than 50 um) by the own deck rules/topmetal2_wide_space.drc on the final GDS (`TOPMETAL2_GDS`), which the sign-off configuration also runs; it stands in for the kit's deck, whose TM2.bR the sign-off command runs but which gives no marker where this layout broke the rule (section Open items). `make topmetal2-rule-bad` draws five cases and must fail on the one that breaks the rule and pass on the four that keep it |
| `make ingress-latency` | the ingress latency test on the RTL (`make ingress-latency-bad` sets its limit to 5 edges and must fail) |
| `make step-time` | the bench with `+whole_steps` on the cases full_list, refill_full_lists, workload and rows_packed_late: every uncontended step measured in full, list rebuild included, against 1,100 cycles; one line a case, then `STEP TIME PASS` or `STEP TIME FAIL`. It fails on the three steps with a rebuild (the open item below) and is not part of CI |
| `python3 model/make_vectors.py` | regenerates the bench vectors in tb/vectors from tests/cases |

build/ is the output folder. A developer may link it to a cache folder, and a clean checkout makes it.

## Hand-off views

`make handoff` writes these from the final database (build/flow/6_final.odb, release 1.4 in run 37). They
are not committed.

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
| tb/ | the self-checking top-level testbench and its vectors (generated by model/make_vectors.py), the clock-root rule of its extra copy, the synchronizer model and status recorder of the status crossing run, and the ingress latency test |
| model/ | the Python reference model |
| tests/ | model tests, the region maps in tests/cases, netlist testbenches in tests/netlist, and the bad inputs of the project's own checks |
| constraints/ | SDC of the four modes `func`, `shift`, `capture` and `bist` |
| flow/ | OpenROAD Tcl stages and Python-on-OpenDB scripts, synthesis to GDS and hand-off views |
| eco/ | the ECO stages of release 1.2 (Tcl and Python on OpenDB) and, in eco/eco1, the RTL and test patches of ECO 1, which the sources now hold; outside the build and CI, they run at commit 25fbb1a |
| scripts/ | the project's own checks: floorplan, scan flush, BIST and four-state netlist runs, insertion delay, hold buffers, utilization, port skew, signal layers, IR drop, pinout |
| rules/ | the own KLayout deck for the kit's rule TM2.bR, which the sign-off configuration adds to the kit's DRC |
| signoff/ | the sign-off configuration, the settings it shares with the configuration of ECO 1 (release 1.2, run at commit 25fbb1a), the specification's limits and the pending list |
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
mutants but not at a release. The copy also adds tb/tb_row_list_reads.sv, which binds a rule to the row list
macro: a row pass reads each listed slot once, so no slot may be read twice between the spare word and the
step-end word of an uncontended step.

### Mutant survivors

The draw of runs 34 and 35 leaves survivors 2, 3, 7 and 17 of 30 and 110 of the control draw. Each was traced
through the RTL, and a copy of the RTL that prints each one's trigger condition ran the twelve bench runs and the
step-time case rows_packed_late (a probe under build/, not committed). None of them changes a pin:

- Mutant 2 sets bit 2 of the running tag sum in lane 2 of wp_list_build's unrolled loop, whose result feeds only
  a compare with zero. With the sum at 30 or below the change can only turn 1 into 5, and neither is zero. The same
  change on lane 3, which carries the tag to the next word, fails the runs full_list, review and workload.
- Mutant 3 drops `!status[3]` from the ready bit of the status byte. Idle, analysis, clearing and BIST are decodes
  of one state register, so they never meet, and region open cannot be set during the clear pass.
- Mutant 7 holds `active` of recount slice 1 at 1. The bundle valid is used only ANDed with a lane enable, and each
  lane enable implies its slice's `active`.
- Mutant 17 loads one entry of the wp_list_stream queue at every push. Only the column pass pushes, and it runs
  only while the column counter pair is idle, so the queue holds one entry at most and pops it at the next edge.
- Mutant 110 grants a row list read during a serial list write. Serial writes come only in the second build pass,
  whose last word is written at least one cycle before the row pass's first read.

The probe saw no trigger condition of 3, 7, 17 and 110 in any run. The check's own proof does not settle them on
this design, so they stay survivors. Mutants 11 (row list reads after the last slot, which nothing uses) and 26
(the clock edge of scan group 2 in test mode) are caught only by the extra bench, whose rules watch the row list
macro and the clock roots. The design's own bench therefore catches 24 of 30, 80%, under the 85% that binds at a
release. Control mutant 104 (a bit of the list build's own must-repair count) is caught by a region of the run
rebuild_bound with 384 must-repair rows at a rebuild: the mutant's first pass pushes rows that the full list
refuses, and the rebuild takes 6,791 cycles against the 6,695 that the specification's section Step time gives
that map.

Since commit 9da698e the read data registers of the SRAMs take zeros in test mode, so the bench's test_modes run
checks the port rules of capture mode (records taken in their slots after the clear pass, `fr_ready` low after a
region end, the forwarded clocks still while `scan_en` changes) and no verdict there. It pulses `rst_n` in
capture to end a region's analysis, which the specification's scan procedure does not use.

The RTL is frozen at release 1.3 (the specification, section RTL freeze). From then on an RTL change needs a
reason from a report, a review finding or a failing test. The read-data change of 9da698e has the netlist scan
flush miss of runs 17 to 22 as its reason, and the column maxima control on group 0 (bb229cc) the chain lengths
of run 28. Release 1.3's frame arming, status snapshot and list build pass have the bench runs reset_in_frame,
status_coherent and rebuild_bound as theirs, each of which fails on the RTL before the change (run 34).

What was run for release 1.4 (run 37, runs/37_release_1_4.rst):

- Before the flow, on GDS files of the power grid stage (pads, bond pads, macros and grid; no cells or fill) made
  by a script under build/ that is not committed: `make topmetal2-rule` found 2 markers with release 1.3's ring and
  none with release 1.4's; the kit's deck (its run_drc.py, table topmetal2, recommended rules on) found none on
  either. `signoff run --only drc` on the first, with the own deck in the configuration, failed
  `own/topmetal2_wide_space/TM2.bR` at (1488.00, 344.88) and (1488.00, 2633.76), the two places where TM2.bR was
  found on release 1.3. `make topmetal2-rule-bad` failed on its bad case and passed the four good ones.
- `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of commit ebb156e with an empty build folder,
  brought to commit e451c37 (own deck, configuration, Makefile targets, comments) before the sign-off stage. Every
  stage ran; the synthesized netlist is run 35's, and the final database's sha256 is a5025fe13dbd. The sign-off
  command gave the verdict in the table above. Of the own checks, step-time failed as listed, and ir-drop refused
  to write its record because `make pinout` and `make layout-picture` had changed two files in the clone; it passed
  when run again with both restored. The rest passed with run 35's figures. `make topmetal2-rule`, which that
  make signoff's recipe did not yet hold, passed on the final GDS by hand (0 markers).
- On the same final database: `make handoff`, `make pinout`, `make layout-picture`, `make ring-picture` and `make
  picture` (runs/placement.png came out byte for byte as before).
- `.ci/run` with an empty HOME in a clean clone of commit a4f8702: `ci: 9 passed, 0 failed`.
- Not run: `signoff run --release`, the `-bad` targets of the own checks other than `make topmetal2-rule-bad`, and
  `make ingress-latency` (same RTL).

What was run for release 1.3 (run 35):

- `make finish THREADS=8` in the working checkout from the synthesized netlist of run 34 (same RTL and synthesis
  script), then `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of commit 43b0183 whose build/
  linked to that build folder; every stage's stamp matched, so nothing was built again. It ran `signoff run
  signoff/windowpane_ra.toml -j 8 --record` beside `make layout-checks`, `make spi-inputs` on the final database
  and its extraction, `make step-time`, `make status-crossing`, and `make ir-drop` (which wrote
  runs/ir_and_hold.txt and the IR maps), `make scan-flush`, `make bist-netlist` and `make xcheck` on the final
  netlist. runs/signoff.csv holds its figures.
- `make check-floorplan` and `make check-floorplan-bad` on the new global placement.
- On the same final database: `make handoff`, `make pinout`, runs/layout.png and runs/placement.png.
- `make ingress-latency` was not run again: the RTL on that path is the same as in run 34 (6 edges).
- Not run in run 35: `make signoff` from an empty build folder, `signoff run --release`, and the `-bad` targets of
  the own checks on this database other than `make check-floorplan-bad`.
- Run 36 (runs/36_release_1_3_from_empty.rst): `make signoff THREADS=8` in a clean clone of commit efe1e7f (the
  design, flow and sign-off configuration of 43b0183) with an empty build folder. Every stage ran, and the final
  database has run 35's sha256 (59be69d33b6c). The sign-off command gave the verdict in the table above, with the
  record item passing against runs/signoff.csv, and the own checks gave run 35's figures (step-time FAIL as listed).

Earlier releases' runs are described in the READMEs of their commits (25fbb1a for release 1.2, f067a14 for 1.1).

## Open items

Release 1.4 is not signed off. The first two items stand in signoff/pending with their figures and causes.

- The allocation step that includes a list rebuild takes up to 7,978 cycles by the specification's derivation
  (section Step time) against 1,100; the longest measured whole is 6,759 cycles (bench run `review`, runs 34, 35
  and 37), and `make step-time` fails on the three steps with a rebuild in its cases. A rebuild reads every row counter
  word twice, and happens only when a list is incomplete and runs out of candidates. Three attempts have missed:
  the ranking by held maxima (design review S2), which removed the refill pass but not the rebuild, and two more
  ways judged in the reference model (run 25), lists of the best lines with an exact histogram and a rebuild made
  ahead in the counters' free cycles. `WHOLE_STEP` lets the test head read the longest whole step of a region.
- The ranking passes its lists one entry a cycle where the specification's sizing plans 32.
- The design's own bench catches 24 of 30 mutants (80.0%, runs 35 and 37), under the 85% that binds at a release.
  Survivors 2, 3, 7 and 17 change no pin (section Mutant survivors), and 11 and 26 are caught only by the extra
  bench. The mutants check passes with the extra bench, 26 of 30.
- The worst setup slack is +0.0693 ns (runs 35 and 37). The flow's post-route rounds stop at zero slack.
- After a chip reset inside an SPI frame, `spi_cs_n` must be high for at least 20 ns with `fr_clk` running (interface
  specification, section Colliding requests) before the next frame is taken; after a shorter gap the frame may be
  lost or taken wrongly. `frame_armed` samples `spi_cs_n` without a synchronizer; after a gap under one core cycle
  a slowly settling value could reach the first `spi_sclk` edge, since the constraints let `spi_cs_n` fall only
  4 ns before it. The crossings check takes these entries on their reasons, which, like the comment on `spi_cs_n`
  in the constraints, leave out the gap under 20 ns; both are kept as runs 35 and 37 used them.
- The comment above the die-area goal in signoff/windowpane_ra.limits.toml, which holds the specification's
  limits and is kept as issued, still speaks of a 2,236 um core inside a 370 um ring. The goal itself (a die of
  8.80 to 8.86 mm2) holds, with a 2,256 um core inside a 360 um ring (the specification, section Area).
- The kit's deck, as the sign-off command runs it, holds the rule TM2.bR (TopMetal2 space beside lines wider than
  5 um over a run of more than 50 um) but gave no marker on release 1.3's supply ring, whose TopMetal2 wires were
  10 um wide and 4 um apart over each 2,288 um edge, nor on two such lines drawn alone. The own deck
  rules/topmetal2_wide_space.drc stands in for that rule, in the sign-off configuration and in `make
  topmetal2-rule`, and finds no marker on release 1.4. Whether the kit's TM2.bR misses other shapes was not
  studied, and no own deck stands in for any other rule of the kit.
- The twelve bench runs stay under the sign-off command's 40 s advice in the sign-offs of runs 35 and 37 (no note), but read
  57 s together in a `.ci/run` of commit 48ef10d with an empty HOME, which makes gatesim and mutants slow there
  (`ci: 8 passed, 0 failed`).
- The bench's test_modes run pulses `rst_n` in capture, which the specification's scan procedure does not use.
- The GDS files carry the time they were written, so a rebuilt GDS differs from the last in its checksum; the
  databases repeat byte for byte at a fixed thread count.
- Not run: `signoff run --release`, since the mutant bar of a release is unmet.
