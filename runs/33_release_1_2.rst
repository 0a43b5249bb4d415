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
