Run 33: release 1.2, sign-off of ECO 1 and make signoff of both levels from a clean checkout
=============================================================================================

Two runs side by side on one machine (15 cores):

- A. ``signoff run signoff/windowpane_ra_eco1.toml -j 6 --record --out build/signoff/eco1`` in the working
  checkout, on the final database of run 32's third ECO build (sha256 af1e613a8f3b), from 05:02 to 07:48 on the
  run's clock. The database was not built again for this run: its stage stamps match the committed scripts once
  eco/timing.tcl is back at the third build's version (commit ecb97ce).
- B. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit b95abd6 with an empty build
  folder, from 05:04: release 1.1's flow, the ECO, then the sign-off command on both levels side by side and the
  project's own checks on both final databases.

Scripts before the run
----------------------

- eco/timing.tcl is back at commit d81e29a, the script of run 32's third build (commit ecb97ce). Commit d29929b
  had left antenna diodes out of the timing round's fanout count; it had been used in no build, and with it the
  rounds would stop earlier and give another database, frozen table and sign-off run. The three fanout counts
  that keep the rounds going to their fourth (one net that counts its diodes, two scan-enable nets of release 1.1
  with nine loads) stay a listed weakness; they change no cell after round 2.
- The frozen table's reason names the three removed buffers of the old read multiplexer (``place11221`` to
  ``place11223``) and the two buffers that the rounds size up and legalization moves (``place11281``,
  ``place11295``, sg13g2_buf_2 to sg13g2_buf_4, moved by 3.4 um in x and 3.8 um in y, and by 0.5 um in x); the list of names is
  the same (commit b95abd6, written by ``make eco1-frozen`` from the third build's databases).

A. Sign-off of the ECO database
-------------------------------

The command's lines (notes cut to the ones that bear on the verdict)::

    signoff 1.6d: windowpane_ra_eco1 (block, ihp-sg13g2)
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 332 s
    PASS  placement    3 of 3 items passed, 424 s
    PASS  frozen       11 of 11 items passed, 538 s
            note: placement: frozen.except allows 181 changes
            note: clock_tree: frozen.except allows 32 changes
    PASS  crossings    11 of 11 items passed, 822 s
    PASS  grid         11 of 11 items passed, 1199 s
    PASS  equiv        6 of 6 items passed, 1236 s
    PASS  bench        18 of 18 items passed, 1239 s
    PASS  parasitics   3 of 3 items passed, 1240 s
    PASS  electrical   37 of 37 items passed, 1242 s
    PASS  slack        72 of 72 items passed, 1509 s
    PASS  corners      18 of 18 items passed, 1518 s
    PASS  routing      4 of 4 items passed, 2220 s
    PASS  exceptions   3 of 3 items passed, 2626 s
    PASS  clocks       29 of 29 items passed, 2628 s
    PASS  constrained  33 of 33 items passed, 2715 s
    PASS  sdc          41 of 41 items passed, 2838 s
    PASS  power        4 of 4 items passed, 2968 s
    PASS  coverage     3 of 3 items passed, 3011 s
    PASS  ir           2 of 2 items passed, 4457 s
    PASS  macros       19 of 19 items passed, 4936 s
    PASS  lvs          27 of 27 items passed, 4952 s
    PASS  gatesim      24 of 24 items passed, 5220 s
    PASS  rtl          6 of 6 items passed, 5428 s
    PASS  mutants      2 of 2 items passed, 6269 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 9033 s
            note: not counted: 1016 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        8 of 9 items passed, 0 s
            fail bench_max_step_cycles: 6759 (at most 1100) [open: ECO 1 leaves the steps of release 1.1 as they are, ...]
    figures: ... setup_slack_ns=0.15074 hold_slack_ns=0.000209 timed_endpoints=85380 ...
    SIGNOFF OPEN windowpane_ra_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The ECO's own goals from the same run's goals check: setup slack 0.15074 ns (at least 0.1), cells added 467 (at
most 1,600), cells removed 179 (at most 1,600), cells moved 2 (at most 200), nets rerouted 1,054 (at most 1,500).
The frozen check counts 2 cells resized. Its cell counts leave fill out, where eco/frozen.py's (1,305 added,
1,509 removed, 1,330 of them fill) count it. The one failed goal is the step goal, on the pending list under
windowpane_ra_eco1 with the same figures as release 1.1's.

Worst paths in sign-off's slack check, slow corner, ``func``: setup +0.15074 ns from
``u_core.u_table.u_update.bypass_way[2]`` to bank 2's data gate, output setup +0.1778 ns (``fr_ready``),
recovery 1.32 ns; hold +0.000209 ns at the fast corner. Release 1.1's sign-off read +0.012454 ns setup (run 30,
runs/signoff.csv), on the path from ``u_core.u_analysis.cols_left[3]`` to ``order_word[5]`` that run 32's record
gives before and after the rounds.

Mutants in the new logic. Of the 50 mutants that the check drew (30 over all modules, 20 in control logic), one
lies on a line that eco/eco1/rtl.patch adds: number 110 (control draw), ``'whole_end && whole_count > whole_max'``
inverted as the condition of ``whole_max <= whole_count`` in wp_sequencer. The design's own bench catches it,
in its run ``test=reset_spi``. The line numbers of every drawn mutant were compared with the lines that the patch
adds in wp_analysis, wp_core, wp_regs and wp_sequencer (build/signoff/eco1/mutants/mutants.csv). No other seed
was drawn. The survivors (2, 3, 7, 16 over all modules and 108 in control logic) lie on lines that the patch does
not change; they are release 1.1's survivors (README, Mutant survivors).

``--record`` added the level's figures to runs/signoff.csv under windowpane_ra_eco1.

Project checks and hand-off from the ECO database
-------------------------------------------------

In the working checkout, beside run A, on build/eco1/6_final.odb (sha256 af1e613a8f3b):

- ``make handoff THREADS=8 HANDOFF_DB=build/eco1/6_final.odb``: GDS, LEF, netlist, the SDC of every mode, and
  Liberty and SPEF at the three corners, each corner in its own session, in build/handoff (not committed). The
  clock-to-output of ``res_data[15]`` at the table's first point reads 7.40 ns slow, 4.58 ns typical and 3.15 ns
  fast, so the fast view does not carry the slow delays.
- ``make pinout PINOUT_DB=build/eco1/6_final.odb``: doc/pinout.rst differs from release 1.1's only in its first
  line, the database's path and checksum (commit ca72a94).
- ``make eco1-pictures``: runs/eco1_cells.png (1,305 new cells in a window of 527 by 249 um) and
  runs/layout_eco1.png, now from the third build (commit 713f4b5).
- The bad cases of the own checks, with ``NETLIST_DB``, ``LAYOUT_DB`` and ``PINOUT_DB`` on the ECO database, each
  ending in a miss as it must: ``make layout-checks-bad`` (insertion delay, hold buffers, utilization, port skew,
  and signal layers with a wire on TopMetal1), ``make scan-flush-bad`` (a cut chain link, and group 2 on the
  wrong scan clock; 372 s), ``make bist-netlist-bad`` (152 s), ``make xcheck-bad`` (43 s), ``make ir-drop-bad``
  (one feed pad; 334 s) and ``make pinout-bad`` (a missing and an extra port).

B. make signoff from a clean checkout
-------------------------------------

The clone's flow rebuilt release 1.1's final database at 06:48, byte for byte the release's (sha256
a5d02b54cc8e), and its GDS at 07:00. The ECO then ran from 07:00: its timing rounds read the same figures as run
32's third build (setup +0.0120, +0.1507, +0.1507, +0.1507 ns slow and hold -0.0141, +0.0002 ns fast on their
extractions, with 49, 7, 3 and 3 slew, capacitance and fanout report lines), and its final database at 07:59 is
byte for byte the third build's (sha256 af1e613a8f3b), the database that run A signed off and that the frozen
table was written from. Its GDS followed at 08:10 (the GDS files carry the time they were written, so their
checksums differ between builds). The two sign-off runs and the own checks started then.

The project's own checks in the same ``make signoff``, on both final databases and their netlists (release 1.1
first, then ECO 1; lines as printed, paths cut)::

    ok    core_clk at slow: insertion delay 1.78 to 3.08 ns, limit 3.5 ns
    ok    core_clk at fast: insertion delay 0.78 to 1.54 ns, limit 3.5 ns
    ok    1889 hold buffers, 30651 um2, 3.38% of 906610 um2 of standard cells, limit 8.0%
    ok    utilization 52.89% (906610 um2 of cells, 1735332 um2 of macros, core 2235.8 x 2234.0 um), target 52.0% within 1.0 point
    ok    core_clk at slow: 45 port registers, worst 0.377 ns from the mean 2.279 ns (res_data_out[6]$_DFF_PN0_/CLK), limit 0.500 ns
    ok    core_clk at fast: 45 port registers, worst 0.190 ns from the mean 1.050 ns (res_data_out[6]$_DFF_PN0_/CLK), limit 0.500 ns
    ok    0 of 44391 routed signal nets have wires above Metal5

    ok    core_clk at slow: insertion delay 1.81 to 3.08 ns, limit 3.5 ns
    ok    core_clk at fast: insertion delay 0.79 to 1.54 ns, limit 3.5 ns
    ok    1885 hold buffers, 30585 um2, 3.36% of 910526 um2 of standard cells, limit 8.0%
    ok    utilization 52.97% (910526 um2 of cells, 1735332 um2 of macros, core 2235.8 x 2234.0 um), target 52.0% within 1.0 point
    ok    core_clk at slow: 45 port registers, worst 0.382 ns from the mean 2.281 ns (res_data_out[6]$_DFF_PN0_/CLK), limit 0.500 ns
    ok    core_clk at fast: 45 port registers, worst 0.192 ns from the mean 1.051 ns (res_data_out[6]$_DFF_PN0_/CLK), limit 0.500 ns
    ok    0 of 44679 routed signal nets have wires above Metal5
    ok    chain 0 holds 2068 flip-flops, 25.6% of them, 24 to 26% planned
    ok    chain 1 holds 1954 flip-flops, 24.2% of them, 24 to 26% planned
    ok    chain 2 holds 2050 flip-flops, 25.4% of them, 24 to 26% planned
    ok    chain 3 holds 1997 flip-flops, 24.7% of them, 24 to 26% planned
    ok    8069 of 8069 scan flip-flops on a chain
    check_floorplan: 0 failed

    whole steps full_list: 13 uncontended, longest 6300 cycles, over 1100: full_list step 13 (6300 cycles, rebuilt 1)
    whole steps refill_full_lists: 31 uncontended, longest 6759 cycles, over 1100: refill_full_lists step 18 (6759 cycles, rebuilt 1)
    whole steps workload: 6 uncontended, longest 6291 cycles, over 1100: workload step 20 (6291 cycles, rebuilt 1)
    whole steps rows_packed_late: 16 uncontended, longest 1070 cycles, over 1100: none
    STEP TIME FAIL

    IR DROP PASS: worst 0.39% at 1.25 times against 2% per rail, recount and shift, each rail fed from its 6 core supply pads
    IR DROP PASS: worst 0.39% at 1.25 times against 2% per rail, recount and shift, each rail fed from its 6 core supply pads
    SCAN FLUSH PASS: 8042 flops on 4 chains, 486 bits out after each chain's length, ... (chains 2068/1954/2023/1997, ...)
    SCAN FLUSH PASS: 8069 flops on 4 chains, 459 bits out after each chain's length, ... (chains 2068/1954/2050/1997, ...)
    BIST NETLIST PASS: all ten macros pass, and only macro 6 fails with its fault injected (.../netlist/windowpane_ra.v)
    BIST NETLIST PASS: all ten macros pass, and only macro 6 fails with its fault injected (.../eco1/netlist/windowpane_ra.v)
    XCHECK PASS: no control output unknown in 3261 checks over 16405 ns after reset (.../netlist/windowpane_ra.v)
    XCHECK PASS: no control output unknown in 3261 checks over 16405 ns after reset (.../eco1/netlist/windowpane_ra.v)

The step-time check runs once, on release 1.1's RTL, since the ECO leaves the steps as they are; it fails on the
three steps with a list rebuild, the step goal's miss. The ECO's IR record in the clone
(runs/ir_and_hold.txt) differs from the committed one, written in run 32 from the same database, only in the
commit that its last block names; the committed file now names commit b95abd6.

.. list-table:: Release 1.1 against 1.2 (run 33)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO 1)
   * - worst setup, sign-off, slow corner
     - +0.012 ns (run 30)
     - +0.1507 ns, ``func`` and ``bist``; +0.229 ns in ``shift``
   * - worst hold, sign-off, fast corner
     - +0.0016 ns (run 30)
     - +0.0002 ns
   * - flip-flops and chains
     - 8,042; 2,068, 1,954, 2,023, 1,997
     - 8,069; 2,068, 1,954, 2,050, 1,997
   * - cells after synthesis (sign-off size figure)
     - 33,597 (run 30)
     - 33,800
   * - standard-cell area, utilization
     - 906,610 um2, 52.89%
     - 910,526 um2, 52.97%
   * - hold buffers
     - 1,889 cells, 3.38%
     - 1,885 cells, 3.36%
   * - core clock insertion, slow
     - 1.78 to 3.08 ns
     - 1.81 to 3.08 ns
   * - port-register skew, slow and fast
     - 0.377 ns, 0.190 ns
     - 0.382 ns, 0.192 ns
   * - routed signal nets, none above Metal5
     - 44,391
     - 44,679
   * - wire length (sign-off figure)
     - 4.291 m (run 30)
     - 4.331 m
   * - power at the slow corner, workload (sign-off figure)
     - 54.91 mW (run 30)
     - 55.08 mW
   * - IR drop at 1.25 times, recount and shift
     - 0.39%, 0.19%
     - 0.39%, 0.19%
   * - step goal (``bench_max_step_cycles``)
     - 6,759 cycles, open
     - 6,759 cycles, open
   * - ``WHOLE_STEP`` in the bench's workload run
     - reads zero (no register)
     - 6,291 cycles (``bench_whole_step_register``), equal to the bench's own whole-step measure

Release 1.1's level in the same run (the command's lines, notes cut)::

    signoff 1.6d: windowpane_ra (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 289 s
    PASS  placement    3 of 3 items passed, 323 s
    PASS  crossings    11 of 11 items passed, 561 s
    PASS  bench        18 of 18 items passed, 667 s
    PASS  parasitics   3 of 3 items passed, 696 s
    PASS  electrical   37 of 37 items passed, 700 s
    PASS  slack        72 of 72 items passed, 711 s
    PASS  corners      18 of 18 items passed, 715 s
    PASS  equiv        6 of 6 items passed, 750 s
    PASS  grid         11 of 11 items passed, 754 s
    PASS  routing      4 of 4 items passed, 1129 s
    PASS  coverage     3 of 3 items passed, 1398 s
    PASS  exceptions   3 of 3 items passed, 1653 s
    PASS  clocks       29 of 29 items passed, 1654 s
    PASS  constrained  33 of 33 items passed, 2233 s
    PASS  sdc          41 of 41 items passed, 2238 s
    PASS  macros       19 of 19 items passed, 2284 s
    PASS  gatesim      24 of 24 items passed, 2478 s
    PASS  power        4 of 4 items passed, 2642 s
    PASS  ir           2 of 2 items passed, 3013 s
    PASS  rtl          6 of 6 items passed, 3170 s
    PASS  mutants      2 of 2 items passed, 3438 s
    PASS  lvs          27 of 27 items passed, 4513 s
    PASS  drc          3 of 3 items passed, 9275 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 30's in runs/signoff.csv (setup +0.012454 ns, hold +0.001593 ns, 33,597 cells), as a byte-for-byte
database gives; ``--record`` wrote them again unchanged (the clone's runs/signoff.csv did not change). The goals check fails only the step goal, on the pending list.

The ECO level in the same run (the command's lines, notes cut)::

    signoff 1.6d: windowpane_ra_eco1 (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 314 s
    PASS  crossings    11 of 11 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 487 s
    PASS  placement    3 of 3 items passed, 494 s
    PASS  frozen       11 of 11 items passed, 594 s
    PASS  bench        18 of 18 items passed, 695 s
    PASS  parasitics   3 of 3 items passed, 706 s
    PASS  electrical   37 of 37 items passed, 708 s
    PASS  slack        72 of 72 items passed, 724 s
    PASS  corners      18 of 18 items passed, 726 s
    PASS  grid         11 of 11 items passed, 988 s
    PASS  exceptions   3 of 3 items passed, 1492 s
    PASS  constrained  33 of 33 items passed, 1493 s
    PASS  clocks       29 of 29 items passed, 1493 s
    PASS  sdc          41 of 41 items passed, 1500 s
    PASS  routing      4 of 4 items passed, 1745 s
    PASS  macros       19 of 19 items passed, 2508 s
    PASS  gatesim      24 of 24 items passed, 2723 s
    PASS  power        4 of 4 items passed, 2898 s
    PASS  coverage     3 of 3 items passed, 2981 s

Its sign-off process ended there without a verdict line: the kernel's OOM killer took it (a python3 process of 16
GB resident; ``dmesg``: ``Out of memory: Killed process 1012 (python3) total-vm:21336576kB,
anon-rss:16450536kB``) at about 09:02, while release 1.1's level ran its DRC decks and LVS, the ECO level its
own, and the own checks their netlist simulations, on a machine of 47 GB without swap. ``make signoff`` waited for
both levels, printed release 1.1's verdict, and ended at 10:45 with ``make: *** [Makefile:411: signoff] Error 1``
(exit 2), failing on ``make step-time`` and on the lost level. The 24 checks that passed match run A's items for
the same database; run A's verdict is release 1.2's. The clone's runs/signoff.csv did not change.

What was not run
----------------

- The ECO level's sign-off inside ``make signoff`` to its end (lost for want of memory, above). Running the two
  levels one after the other, or their DRC and LVS apart, would need a change to the target that was not made
  or tried in this run; one after the other would take the whole run to about eight hours.
- ``signoff run --release``: the design's own bench catches 24 of 30 mutants, under a release's bar.
- Another seed of the mutant draw, to put more mutants in the ECO's new logic.
- CI of the commits of this run before it landed (the stop's CI runs it).
