# Windowpane-RA

Windowpane-RA is a redundancy-analysis chip for DRAM devices with on-die SEC ECC (128 data and 8 check bits
per codeword), for one site of a wafer-test head. It takes the fail records of a repair region of 4,096 rows
by 16 codewords at one record every two cycles, keeps them in a four-way codeword table, and then picks spare
rows and spare columns (16 of each) until no codeword has two failing bits left. It is one flat chip in IHP
SG13G2: a 100 MHz core, ten single-port SRAM macros and about 33,000 standard cells inside an 84-pad ring, with
full scan in four staggered groups, clock gating and March BIST on every macro.

**Release 1.2 (commit b95abd6, run 33) is not signed off.** Release 1.2 is release 1.1 with one functional ECO,
eco1: register 0x0F `WHOLE_STEP` gives the longest step of the region measured whole, list rebuild included (the
specification, section ECO 1, and the interface specification). One `make signoff THREADS=8 SIGNOFF_ARGS=--record`
in a clean clone of commit b95abd6 with build/ empty rebuilt release 1.1's final database and the ECO's, each byte
for byte (sha256 a5d02b54cc8e and af1e613a8f3b), and ran the sign-off command on both levels side by side and the
project's own checks on both final databases (05:04 to 10:45 on the run's clock). The project's own checks all passed but `make step-time`.
The release 1.1 level ended; the ECO level's sign-off process was killed by the kernel for want of memory about 50
minutes in, with 24 checks passed and none failed, so `make signoff` gave no verdict for release 1.2. Release
1.2's verdict comes from the sign-off run of the same final database (byte for byte) in the working checkout at
commit ecb97ce, run 33 A, whose configuration differs from b95abd6's only in the frozen table's reason text. The
command's verdicts, as printed:

- release 1.1 (make signoff, run 33 B): `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record`
- release 1.2 (run 33 A): `SIGNOFF OPEN windowpane_ra_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record`

Every check passes but the step goal, whose miss stands in signoff/pending for both levels: an allocation step
that includes a list rebuild takes up to 6,759 cycles against the specification's 1,100, and three attempts have
not removed the rebuild. `make signoff` fails on that miss, through `make step-time`, and on the ECO level's lost sign-off run. The
ranking passes its lists at one entry a cycle where the specification's sizing plans 32, and the design's own
bench catches 24 of 30 (80.0%) mutants, short of what a release needs, so `signoff run --release` was not run.

What ECO 1 changes. The RTL and test changes are patches in eco/eco1 that `make eco1-src` applies to a copy in
build/eco1/src, so rtl/, tb/ and model/ stay release 1.1's and `make finish` still builds the 1.1 database.
`make eco1-finish` works on that database: it copies in the cones of the 27 new flip-flops and of the SPI read
data, places them near their loads, clocks the flip-flops from five new leaf buffers on group 2's existing leaf nets, without building the tree
again, stitches them into chain 2 (now
2,050 flip-flops, 25.4%), routes the changed nets and runs timing rounds on the extraction.
signoff/windowpane_ra_eco1.toml is the ECO's own sign-off level with the same locked limits, a frozen table against
the 1.1 database (ports, pins, pin order, outline, placement and clock tree kept; 467 cells added, 179 removed, 2
moved, 2 resized and 1,054 nets rerouted by sign-off's count, fill aside) and goals of its own. The timing rounds
took four hold delay cells off setup paths and sized two buffers: sign-off's worst setup slack is +0.1507 ns at the
slow corner, where release 1.1 had +0.012 ns, against the ECO's goal of +0.100 ns, and hold is met in every mode
at both corners (+0.0002 ns fast). runs/32_eco1_release.rst records how the ECO was built and runs/33_release_1_2.rst
its sign-off.

To build release 1.1: `make finish THREADS=8` (build/flow). To build release 1.2: `make finish THREADS=8`, then
`make eco1-finish THREADS=8` (build/eco1). `make signoff THREADS=8` does both and signs both off; on this machine (47 GB) its ECO level ran out of memory (Open items). The thread
count is part of the result: the databases above repeat byte for byte at 8 threads.

| release | commit | run | sign-off verdict |
|---|---|---|---|
| 1.0 | 69ca214 | run 24; run 28 at cc9acc0 rebuilt its final database byte for byte | run 24: `SIGNOFF FAIL`, on mutants alone; run 28: `SIGNOFF PASS`, with a step figure that left out the rebuild |
| 1.1 | f067a14 | run 30; run 33 rebuilt its final database byte for byte | run 30: `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record`; run 33: `SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record` |
| 1.2 (1.1 with ECO 1) | b95abd6 | run 33 (A: sign-off in the working checkout; B: make signoff from a clean checkout, whose ECO level ran out of memory) | run 33 A: `SIGNOFF OPEN windowpane_ra_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record` |

Release 1.1 differs from release 1.0 in three ways. The four scan groups hold 24% to 26% of the flip-flops each
(chains of 2,068, 1,954, 2,023 and 1,997, where 1.0 had 1,703, 1,954, 2,388 and 1,997), because the column maxima
control moved from group 2 to group 0. The bench's `step_cycles` figure measures each step whole, list rebuild
included, so the step goal that read 1,070 cycles and passed in 1.0 now reads the rebuild and is open. And the tree
stage places every clock gate among its registers, which took the clock insertion delay from 3.37 ns to 3.08 ns.

Commits after b95abd6 change documents, runs/ records and pictures, and three make targets that only read the
final databases (`make pinout` and `make pinout-bad` with `PINOUT_DB`, `make eco1-pictures`); no stage's inputs.

<img src="runs/layout_eco1.png" alt="routed layout of release 1.2" width="360">

## Targets and results

Every figure is release 1.2's and comes from run 33 (runs/33_release_1_2.rst) unless its row says otherwise. The
project's own checks come from one `make signoff` at `THREADS=8` in a clean clone of commit b95abd6 with build/
empty (run 33 B), and the sign-off command's figures from `signoff run signoff/windowpane_ra_eco1.toml -j 6
--record` on the same final database, byte for byte, in the working checkout (run 33 A), since run B's ECO level
ran out of memory. Release 1.1's figure follows in brackets where it differs; release 1.1's own table is in the README of commit f067a14. The pinout, the
pictures and the hand-off views were made from the ECO's final database, the same byte for byte.

| target (slow corner 1.08 V, 125 C, 5% OCV) | limit | measured | source |
|---|---|---|---|
| core clock `core_clk`, setup, every mode | 10 ns, slack >= 0 | met: worst +0.1507 ns in `func` and `bist`, +0.229 ns in `shift`, +9.61 ns in `capture` (1.1: +0.012 ns in `func` and `bist`) | sign-off slack |
| hold at the slow and fast corners, every mode | >= 0 | met: worst +0.0002 ns at the fast corner, +0.064 ns at the slow corner, in every mode (1.1: +0.0016 ns fast) | sign-off slack |
| fail-record port (6.5 ns outside), result port (4.5 ns), SPI and test pins (16 ns) | slack >= 0 | met, with `fr_rclk` and `res_clk` as generated clocks in shift and capture (72 of 72 slack items) | sign-off slack |
| slew, capacitance and fanout | the kit's limits | met (37 of 37 items) | sign-off electrical |
| parasitics and routing | every net extracted and connected | met: parasitics 3 of 3, routing 4 of 4 | sign-off parasitics and routing |
| clock slew at the typical corner, skew at the port registers | 150 ps; 3% of the period with macros, or 500 ps | met: clocks 29 of 29 in every mode | sign-off clocks |
| clock insertion delay | < 3.5 ns (3.2 ns planned) | met: 1.81 to 3.08 ns slow, 0.79 to 1.54 ns fast (1.1: 1.78 to 3.08 ns slow; 1.0: 1.88 to 3.37 ns slow) | scripts/check_insertion_delay.py |
| skew at the port registers, own figure | 0.5 ns | `func` 0.382 ns slow, 0.192 ns fast (45 port registers; 1.1: 0.377 and 0.190 ns) | scripts/check_port_skew.py |
| hold buffers | < 8% of cell area | 3.36% (1,885 cells, 30,585 um2; 1.1: 3.38%) | scripts/layout_figures.tcl |
| fail-record throughput | <= 2.0 cycles per record | 2.000 | bench `+test=workload` |
| allocation step, not contended | <= 1,100 cycles | missed: the longest step measured whole is 6,759 cycles (`review`, case refill_full_lists), and 6,300 and 6,291 in `full_list` and `workload`, each with a list rebuild; without a rebuild at most 1,070 cycles (column steps 1,070, row steps 360) | sign-off goals (bench `step_cycles`); `make step-time` |
| ingress latency, pad register to table write | <= 6 cycles | 6 edges for all 721 table writes (release 1.1's RTL, which the ECO leaves on this path) | `make ingress-latency`, CI of f067a14 |
| cells | about 31,000 | 31,867 logic cells, 33,800 after synthesis with buffers and ties, 8,069 flip-flops (1.1: 31,666, 33,597, 8,042) | sign-off size check |
| utilization, routed | 52% within one point | 52.97% (910,526 um2 of cells, 1,735,332 um2 of macros, core 2,236 by 2,234 um; 1.1: 52.89%) | scripts/check_utilization.py |
| die | 2,976 um square (8.80 to 8.86 mm2) | 2,976 um square, 8,856,576 um2 | sign-off goals |
| signal routing layers | Metal1 to Metal5 inside the pad ring | 0 of 44,679 routed signal nets above Metal5 | scripts/check_signal_layers.py |
| scan groups, flip-flops per chain | 24% to 26% each | 2,068, 1,954, 2,050 and 1,997 of 8,069 (25.6%, 24.2%, 25.4%, 24.7%; 1.1: chain 2 of 2,023) | scripts/check_floorplan.py, chain check on the ECO's final database |
| static IR drop per rail at 1.25 times the workload | < 2% | met: recount sweep 0.39% on `VDD` and `VSS`, scan shift 0.19% on each; BIST 0.49% and 0.45% as a figure | scripts/ir_drop.py (runs/ir_and_hold.txt); sign-off ir |
| scan flush through four chains, shift-capture-shift | passes | passes: chains of 2,068, 1,954, 2,050 and 1,997, every flop checked after the hand-over, the capture and the unload | scripts/scan_flush.py on the final netlist |
| BIST on the netlist, clean and with an injected fault | passes, and the faulty macro alone fails | passes | scripts/bist_netlist.py on the final netlist |
| no unknown control output after reset (Icarus, four states) | none | none in 3,261 checks | scripts/xcheck.py on the final netlist |
| bench on the synthesized and final netlists | passes | passes, 24 of 24 runs | sign-off gatesim |
| coverage of the RTL | 90% of lines and of branches | passes: 99.5% of lines and 99.2% of branches by the design's own bench | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | met: 26 of 30 (86.7%, 85% needed) with the extra bench, 1 proved equivalent; control 19 of 20. The design's own bench alone catches 24 of 30 (80.0%), under a release's bar | sign-off mutants |
| DRC and LVS of the final GDS | no marker; every pin on its net | met: DRC 3 of 3, every deck to its end with density, in 9,033 s (1,016 markers inside the pad cells' black boxes, where a bond pad meets its I/O cell, not counted by the check); LVS 27 of 27 | sign-off drc and lvs |
| full sign-off | SIGNOFF PASS | not met: `SIGNOFF OPEN windowpane_ra_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record`, with the step goal's row on the pending list | sign-off |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d; nothing in this
repository replaces any of its checks), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3.11 with pytest, GNU make, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`
with the OpenROAD flow platform files at `$FLOW_HOME/platforms/ihp-sg13g2` (read at run time, never copied).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the ingress latency test and its bad case, the flow through global placement with the floorplan check and `signoff run --early`, the floorplan check's bad case, and the SPI input check and its bad case on the placed database; ends with one line `ci: N passed, N failed` |
| `scripts/tree_trial.sh PLACED_ODB OUT [CTS_SETTING=value ...]` | a clock-tree trial on a placed database: insertion, port skew and clock-pin slew on placement estimates |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, the post-route ECO, fill, extraction and GDS, in build/flow (`BUILD=` another folder, `THREADS=` the thread count) |
| `make signoff` | the design from a clean checkout to GDS, then `signoff run` on signoff/windowpane_ra.toml (with `SIGNOFF_ARGS`, such as `--record`), beside the project's own checks on the final database and netlist |
| `make handoff` | the hand-off views from the final database, in build/handoff (below) |
| `make pinout` | rewrites doc/pinout.rst from the final database |
| `make spi-inputs` | times `spi_mosi` and `spi_cs_n` in `func` and `bist` at both corners and fails on a path launched from the rising edge of `spi_sclk` or with negative slack (`SPI_DB`, `SPI_SPEF`; `make spi-inputs-bad` runs it on the constraints without `-clock_fall` and must fail) |
| `make status-crossing` | the bench's status_coherent run with tb/wp_sync_jitter.sv in place of every synchronizer, six seeds; fails on a status byte that shows a state the core did not hold |
| `make layout-checks`, `make scan-flush`, `make bist-netlist`, `make xcheck`, `make ir-drop` | the project's own checks (each has a `-bad` target that runs it on a faulty input and must fail) |
| `make ingress-latency` | the ingress latency test on the RTL (`make ingress-latency-bad` sets its limit to 5 edges and must fail) |
| `make step-time` | the bench with `+whole_steps` on the cases full_list, refill_full_lists, workload and rows_packed_late: every uncontended step measured in full, list rebuild included, against 1,100 cycles; one line a case, then `STEP TIME PASS` or `STEP TIME FAIL`. It fails on the three steps with a rebuild (the open item below) and is not part of CI |
| `python3 model/make_vectors.py` | regenerates the bench vectors in tb/vectors from tests/cases |

build/ is the output folder. A developer may link it to a cache folder, and a clean checkout makes it.

## Hand-off views

`make handoff` writes these from the final database (build/flow/6_final.odb, release 1.1), and `make handoff
HANDOFF_DB=build/eco1/6_final.odb` from release 1.2's, as run 33 did. They are not committed.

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

Each survivor of the design's own bench in sign-off's draw was traced through the RTL. The twelve bench runs were
also run on sign-off's mutated flat netlist with each survivor on and with none, and a trace of the
chip outputs and of every SRAM macro's functional pins was compared (a bound probe, not committed). Only mutant 10 changed
a trace. Probes on the RTL in the same runs saw no clearing state with another status bit, no push onto a
waiting entry of the column pass's queue in over 17,000 pushes, and no row list request during a serial write.

- Mutant 10 inverts bit 8 of `reads_left - 1` in wp_row_rank. After an odd number of grants the count is 256
  too high, so a pass over an odd number of rows goes on reading from its first slot until its last word is
  used. The extra reads show only at the row list macro's pins. The row list rule of the extra bench catches it
  in both of that bench's runs, and it fails 10 of the 12 runs when compiled into the whole bench.
- Mutant 3 drops `!status[3]` from the ready bit of the SPI status byte. Clearing is high only in the states
  S_CLEAR_START and S_CLEAR, whose decode keeps idle, analysis and BIST low. Region open is cleared by the region
  end that starts the analysis, and BIST arm goes back to idle on a region start, so it is low in the clear pass
  too. The term never decides the bit.
- Mutant 7 holds `active` of recount slice 1 at 1. The bundle valid, the OR of the four `active` bits, is used
  only ANDed with a lane enable, and each `active` is the OR of its slice's lane enables, registered at the same
  edge. It is a redundant enable.
- Mutant 16 loads one entry of the wp_list_stream queue at every push. Pushes come only in the column pass, which
  starts once the counters are idle and then gets a counter read in every cycle, because `stream_ready` needs only
  empty update stages, no clear and no build scan. Each entry is popped at the edge after its push, so no push
  meets a waiting entry.
- Mutant 108 lets a row list read be granted during a serial list write. The serial writes of the second build
  pass end at most four cycles after the last word's tag write, and the row pass makes its first request in the
  fifth (build end, rank start, pass start, pass set-up), so a request never meets a serial write. The steps run
  reaches that bound, with a first request in the cycle after a serial write.

In test mode every macro reads zeros, so no line is listed, no update is queued and these arguments still hold.
The own bench therefore stays at 25 of 30 when mutant 2 is proved equivalent and 24 when its proof is undecided,
because the one survivor with an effect shows only at a macro's pins, which that bench may not watch. With the
extra bench the check reads 27 of 30 when mutant 2 is proved equivalent (run 27, lost before it ended) and 26
when its proof is undecided (run 28), against the 26 that the check needs. Run 30 read 26 of 30 with one mutant
proved equivalent, and the own bench alone 24 of 30.

Since commit 9da698e the read data registers of the SRAMs take zeros in test mode, so the bench's test_modes run
checks the port rules of capture mode (records taken in their slots after the clear pass, `fr_ready` low after a
region end, the forwarded clocks still while `scan_en` changes) and no verdict there. It pulses `rst_n` in
capture to end a region's analysis, which the specification's scan procedure does not use.

The RTL is frozen at release 1.1 (the specification, section RTL freeze). From then on an RTL change needs a
reason from a report, a review finding or a failing test. The read-data change of 9da698e has the netlist scan
flush miss of runs 17 to 22 as its reason, and the column maxima control on group 0 (bb229cc) the chain lengths
of run 28.

What was run for release 1.2 (run 33, commit b95abd6):

- `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of commit b95abd6 with build/ empty (05:04 to 10:45 on the run's clock). It
  built release 1.1's flow and the ECO to GDS, ran `signoff run` on signoff/windowpane_ra.toml and
  signoff/windowpane_ra_eco1.toml side by side at `-j 8` each, and beside them `make layout-checks` on both final
  databases, the chain check on the ECO's, `make step-time` once, and `make ir-drop`, `make scan-flush`, `make
  bist-netlist` and `make xcheck` on both final netlists. runs/ir_and_hold.txt holds its IR figures. The ECO
  level's sign-off process was killed for want of memory (47 GB on this machine) about 50 minutes in, beside the
  other level's DRC and LVS and the own checks; its figures in runs/signoff.csv come from run A.
- In the working checkout, on the same ECO database: `signoff run signoff/windowpane_ra_eco1.toml -j 6 --record`
  (the same verdict), `make handoff HANDOFF_DB=build/eco1/6_final.odb`, `make pinout PINOUT_DB=...`,
  `make eco1-pictures`, and the `-bad` targets of every own check, each of which failed on its bad input as it
  must.
- CI runs on each landed commit (`.ci/run` with an empty HOME); the last run that this README quotes is of commit
  7b0c6dd, `ci: 9 passed, 0 failed`.

What was run for release 1.1 (run 30, commit f067a14):

- `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of commit f067a14 with build/ empty. It built the
  flow to GDS and ran `signoff run signoff/windowpane_ra.toml -j 8 --record` (the bench in gate simulation on the
  synthesized and final netlists included) beside `make layout-checks`, `make step-time`, `make ir-drop`, `make
  scan-flush`, `make bist-netlist` and `make xcheck` with `NETLIST_DB=build/flow/6_final.odb
  IR_SPEF=build/flow/6_final.spef`. runs/signoff.csv and runs/ir_and_hold.txt hold its figures.
- On that run's final database: `make pinout`, `make handoff`, runs/placement.png and runs/layout.png.
- Before it, run 29: the flow of the balanced scan groups through the tree stage, and eleven tree trials on its
  placement, of which the kept one went into the tree stage.
- CI (`.ci/run` with an empty HOME in a clean clone of f067a14, `THREADS=4`): `ci: 6 passed, 0 failed` in 15
  minutes, beside run 30's flow.
- Not run on the 1.1 database: the `-bad` targets of the own checks other than the floorplan check, which ran in
  CI, and `signoff run --release`.

## Open items

Releases 1.1 and 1.2 are not signed off. The first two items stand in signoff/pending with their figures and
causes, under windowpane_ra and windowpane_ra_eco1 alike.

- The allocation step that includes a list rebuild takes up to 6,759 cycles against 1,100 (the step goal, run 33:
  6,759 in the bench run `review`, 6,300 in `full_list` and 6,291 in `workload`; `make step-time` fails on the same
  steps). A rebuild reads every row counter word twice, and happens only when a list is incomplete and runs out of
  candidates. Three attempts have missed: the ranking by held maxima (design review S2), which removed the refill
  pass but not the rebuild, and two more ways judged in the reference model (run 25), lists of the best lines with
  an exact histogram and a rebuild made ahead in the counters' free cycles. Release 1.2's `WHOLE_STEP` lets the
  test head read the longest whole step of a region; it does not shorten it.
- `make signoff` runs the two sign-off levels side by side with the own checks, and on this machine (47 GB) that
  ran out of memory: the kernel killed the ECO level's sign-off process (16 GB) about 50 minutes in, while both
  levels' DRC and LVS ran (run 33 B). Release 1.2's verdict therefore comes from a sign-off run of its own (run 33
  A) on the same database. The target needs to run the levels one after the other, or their heavy checks apart;
  that change is not made or tried.
- The ranking passes its lists one entry a cycle where the specification's sizing plans 32.
- The design's own bench catches 24 of 30 (80.0%) mutants, against the 26 that a release needs. Its survivors change
  nothing or only the row list macro's reads (Mutant survivors above). The sign-off check, which counts the extra
  bench, passes.
- Release 1.1's worst setup slack is +0.012 ns (run 30), against +0.192 ns in release 1.0. Release 1.2's is
  +0.1507 ns, after the ECO's timing rounds; a change to release 1.1's flow would need that repair again.
- The bench's test_modes run pulses `rst_n` in capture, which the specification's scan procedure does not use.
- Sign-off's mutant draw puts one mutant of 50 in the ECO's new logic (number 110, caught by the design's own
  bench, run 33). No other seed was drawn, so the new logic's other lines have no mutant run.
- The ECO's route closes Metal5 over the macros to the global router for the whole design, and allows the
  congestion that this adds, so that rerouted nets do not cross the macros' supply straps; the nets of release 1.1
  keep their wires, so this decides only the changed nets' guides.
- The ECO's timing rounds count three fanout misses that sign-off's electrical check, which passes 37 of 37, does
  not: a net of release 1.1 whose driver has eight loads and antenna diodes, and two scan-enable nets of release
  1.1 with nine loads, which sign-off passes with `scan_en` held constant. The rounds therefore run to their limit
  of four, changing nothing after the second (runs 32 and 33). A count without diodes (commit d29929b) was taken
  back unused (commit ecb97ce), since it would have changed the signed-off database.
- The GDS files carry the time they were written, so a rebuilt GDS differs from the last in its checksum; the
  databases repeat byte for byte.
- runs/ir_and_hold.txt is release 1.2's record (run 33); release 1.1's figures, the same to the shown digits
  for IR drop, are in its history at commit 5649b49.
- Not run: `signoff run --release`, since the mutant bar of a release is unmet.
