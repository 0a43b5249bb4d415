Run 32: ECO 1 to GDS and its sign-off
=====================================

The ECO of the specification's section ECO 1, built with ``make eco1-finish THREADS=8`` on release 1.1's final
database in a new build folder, then signed off with ``signoff run signoff/windowpane_ra_eco1.toml -j 8 --record``
beside the project's own checks on the ECO database.

Start database
--------------

The build folder was empty at the start of this run. ``make finish THREADS=8`` at commit 56203ab rebuilt release
1.1's final database in 102 minutes and its GDS in 115 (20:53 to 22:48 on the run's clock); the database is byte
for byte the release's (sha256 a5d02b54cc8e, as runs 28, 30 and 31 gave), so the ECO starts from the database
that ``make`` gives for release 1.1. Its ECO met timing on the third extraction, as in run 30 (+0.012 ns setup,
+0.002 ns hold on the flow's extraction).

Stages
------

``eco/cones.py`` copied the cones of the 27 new registers and of ``u_core.spi_read_data[12:0]`` in from the new
netlist (415 logic cells and 27 flip-flops, 203 boundary nets) and swept 175 dead cells of the old read
multiplexer; placement and hookup gave the same five leaf buffers and chain 2 of 2,050 flip-flops as run 31.

First try (commit 6988cff)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial 6 of run 31 had kept the wires of nets that only gained pins. The route stage took that rule for every
changed net whose cells stayed in place (79 that only gained pins, 187 that lost pins with their wires cut back
by 559 shapes), and routed 447 nets from nothing. Detailed routing ended with 0 violations in 9 minutes and
antenna checking with 0 violations, and the timing rounds met the target on their second extraction (setup
+0.1478 ns). The ECO's sign-off run then failed parasitics::

    FAIL  parasitics   0 of 3 items passed, 1090 s
        fail slow_1p08V_125C: 199 of 44674 loaded nets have no or partial parasitics (unrouted or open?): _01153_,
        net11554, net11562, net11652, net11553 and 194 more

The detailed router had left every new pin of a net with old wires unconnected and counted no violation for it.
The run was stopped there, and its database kept aside as the bad case of a new check.

``eco/check_wires.py`` joins each net's wire shapes (segments, vias and patches) and pin shapes wherever they meet
on a layer, and fails on any net whose pins are not all in one piece. On the first try's final database it
fails, 199 of the 713 changed nets in pieces (``FAIL  net11554: ... pins not joined to the rest``); on release
1.1's final database it passes, 0 of 44,465 nets in pieces, in 36 s. The route stage runs it on the changed nets,
the final stage on every net.

Second route (commit 64ec9e1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every net with a new pin loses its wires: 649 nets routed from nothing (202 old nets with a new pin, the rest
  new), and 64 nets that only lost pins keep their wires, cut back by 228 shapes to the pins they kept.
- Metal5 over the macros is closed to the global router as Metal2 and Metal4 are. The macros block Metal1 to
  Metal4, so a guide over a macro can only be followed by a wrong-way Metal5 jog across the supply straps, the
  12 shorts of run 31's trials 3 to 5.
- Antenna repair takes fill out and locks every placed cell while it puts its diodes in, routes the diodes' nets
  again whole, and puts fill back after the stage's last detailed route. Two tries stopped on the way: the diodes
  found no room beside fill (DPL-0036), and the router, which looks up by name the cells made in its session,
  did not find diodes renamed before its next run (DRT-0297).

The first detailed route ended with 0 violations (1,511, 795, 778, 83, 0 over its iterations), 4 nets broke the
antenna rule, 17 diodes went onto them, the second detailed route ended with 0 violations and antenna checking
with none, and ``check wires: 0 of 713 nets in pieces``. The stage took 21 minutes at 8 threads, from the
re-run of placement and hookup (which the fill script's change re-ran, with the same result) to the wire check.

Timing rounds
~~~~~~~~~~~~~

The first try's rounds had taken out one delay cell (``hold18848``) and met the target at once. On the second
route the same path read +0.0120 ns and a hold miss appeared at the fast corner, -0.0141 ns from
``u_core.u_analysis.cand_valid`` to ``u_core.spare_addr[11]``, where a rerouted net got shorter. Three tries of
the first round stopped before it ended, each on a fault of the round's script, fixed in eco/timing.tcl at
commit 4c1f965:

- the four delay cells were given to ``remove_buffers`` as one argument, which matches no cell, and the
  incremental global router then stopped with GRT-0703;
- with the names given one by one, the removal inside the incremental router's session stopped with GRT-0703
  again, and without that session the resizer's first size-up crashed in the router's callback (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``); a probe session showed that removal before the router starts, and size-ups
  after, run clean;
- setup repair also removed buffers of its own, whose merged nets would have kept wires to neither side; the
  repair now runs without buffer removal and without pin swaps, and every net whose pins the round changes
  loses its wires, as does the net left of each removed delay cell.

The same commit ran slew and capacitance repair only where the extraction missed them. The database so built
(second try) read setup +0.1377 ns and hold +0.0005 ns on its second extraction, and its sign-off run, stopped
after 14 minutes once two checks had failed, gave::

    PASS  placement    3 of 3 items passed, 455 s
    PASS  antenna      1 of 1 items passed, 516 s
    FAIL  frozen       10 of 11 items passed, 522 s
            fail listed: 1238 frozen.except names that match no change: FILLER_112_1921, FILLER_112_1927, ...
    PASS  bench        18 of 18 items passed, 625 s
    PASS  equiv        6 of 6 items passed, 626 s
    PASS  parasitics   3 of 3 items passed, 649 s
    FAIL  electrical   25 of 37 items passed, 792 s
            fail fanout/func/slow_1p08V_125C: 11 pins over; worst eco1_196/X 10 (at most 8), eco1_197/X 10 (at most 8)
    PASS  slack        72 of 72 items passed, 806 s
    PASS  corners      18 of 18 items passed, 806 s
    PASS  crossings    11 of 11 items passed, 808 s

Parasitics now passed, so every net was whole. The copied cones carry synthesis's fanout of up to ten, which the
first try's slew and capacitance repair had buffered and the round's own count did not include; it now counts
fanout too (commit 0c006f3). The frozen table listed the removed fill cells, which the frozen check does not
count as start cells; eco/frozen.py now leaves them out (commit d81e29a).

Third build (commit d81e29a):

.. list-table::
   :header-rows: 1

   * - round
     - setup, slow (ns)
     - hold, fast (ns)
     - slew, capacitance and fanout misses (pads aside)
     - changes
   * - 1
     - +0.0120
     - -0.0141
     - 49 report lines
     - delay cells ``hold18848``, ``hold18838``, ``hold19053`` and ``hold18365`` taken out; repair_design put 18
       buffers on 109 nets; 2 cells sized up; 1 hold buffer; 123 cells added, resized or moved, 116 removed (fill
       among them), 44 nets routed again
   * - 2
     - +0.1507
     - +0.0002
     - 7 (fanout of 9 on ``fanout15329``, ``fanout15707``, ``eco_drive_5_3_eco_1_7218723`` and a wire buffer of
       round 1)
     - the wire buffer's net repaired; 3 cells added, resized or moved, 3 removed, 2 nets routed again
   * - 3
     - +0.1507
     - +0.0002
     - 3
     - none: repair_design changes nothing
   * - 4
     - +0.1507
     - +0.0002
     - 3
     - none; the rounds end at their limit of four

The three misses left are not misses to sign-off, whose electrical check passes 37 of 37 on this database: one
net counts four antenna diodes as loads, which sign-off sets aside, and two are scan-enable nets of release 1.1
with nine loads, which sign-off passes with ``scan_en`` held constant in every mode. Commit d29929b leaves the
diodes out of the round's count (a probe copy of the round on round 3's database then counts 2); the scan-enable
nets still keep the rounds going to their last. Finish, the check of all nets (``check wires: 0 of 44753 nets in
pieces``), extraction and GDS followed; the build ended at 02:58, 57 minutes after it started at round 1.

Worst paths on the flow's extraction before the first round (eco/timing.tcl's report, slow corner)::

    +0.0120  u_core.u_analysis.cols_left[3] -> u_core.u_analysis.order_word[5]
             through fanout15010 (buf_1, 8 loads, 0.58 ns edge), hold18848 (dlygate4sd3_1, 0.67 ns),
             _44802_ (nand2_1, 74 fF, 0.70 ns edge)

and after the second extraction of the second build (the third build's, and sign-off's, read +0.1507 ns on the
same endpoint, then +0.1706 ns on the second)::

    +0.1377  u_core.u_table.u_update.bypass_way[2] -> u_core.u_table.u_bank2.g_din.u_din_gate.u_cell
    +0.1705  u_core.u_analysis.u_stream.queue_read[1] -> ...u_col_update.g_column_address.p1_lane[2]
    hold +0.0005  u_core.u_analysis.u_lists.u_row_list.bist_addr_q[2] -> the row list macro (fast corner)

The weak drivers on release 1.1's worst path (``fanout15010``, ``_44802_``) were not sized: with ``hold18848``
off it, that path is no longer under the repair's margin, and repair sizes cells only on paths under it.

The third build's final database against release 1.1's, as eco/frozen.py counts them (``make eco1-frozen``,
commit 3f95e78): 1,305 cells added, 1,509 removed (1,330 of them fill), 2 moved and 2 resized.

runs/eco1_cells.png shows the second build's new cells (orange) in their window of 492 by 245 um south of the
column list macro (red outline); the band to the east is fill that came back under new names, since a new cell
shifts the fill of the rest of its row. runs/layout_eco1.png is the second build's GDS. Neither was drawn again
from the third build, which differs from the second in its timing round's buffers.

Sign-off
--------

``signoff run signoff/windowpane_ra_eco1.toml -j 14 --record`` on the third build started at 02:58. At the time of
this record its log read (notes left out)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  placement    3 of 3 items passed, 241 s
    PASS  bench        18 of 18 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  electrical   37 of 37 items passed, 275 s
    PASS  antenna      1 of 1 items passed, 276 s
    PASS  slack        72 of 72 items passed, 300 s
    PASS  corners      18 of 18 items passed, 317 s
    PASS  crossings    11 of 11 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  grid         11 of 11 items passed, 377 s
    PASS  frozen       11 of 11 items passed, 506 s
    PASS  coverage     3 of 3 items passed, 507 s
    PASS  macros       19 of 19 items passed, 521 s
    PASS  exceptions   3 of 3 items passed, 533 s
    PASS  clocks       29 of 29 items passed, 534 s
    PASS  constrained  33 of 33 items passed, 534 s
    PASS  sdc          41 of 41 items passed, 535 s
    PASS  routing      4 of 4 items passed, 1089 s
    PASS  gatesim      24 of 24 items passed, 1521 s
    PASS  power        4 of 4 items passed, 2302 s
    PASS  mutants      2 of 2 items passed, 2635 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 2658 s
    PASS  rtl          6 of 6 items passed, 2740 s
    PASS  lvs          27 of 27 items passed, 3963 s

Sign-off's setup slack at the slow corner in ``func`` is +0.1507 ns (bank 2 data gate from ``bypass_way[2]``),
against +0.012 ns for release 1.1. DRC, goals and record had not ended (at 04:32 every DRC deck run of the check had ended but one, started at 03:39, and the check had given no verdict); the goals
check will read the step goal's miss, which stands in signoff/pending under windowpane_ra_eco1. Release 1.1's
level was not run again in this run: its database is byte for byte the one whose run in run 31 gave
``SIGNOFF OPEN windowpane_ra (not signed off): 29 passed; open: goals``.

Project checks on the ECO database
----------------------------------

On the third build's final database, beside its sign-off run (``make ir-drop``, ``make layout-checks`` and the
chain check with ``NETLIST_DB=build/eco1/6_final.odb``, ``LAYOUT_DB=build/eco1/6_final.odb``)::

    IR DROP PASS: worst 0.39% at 1.25 times against 2% per rail, recount and shift, each rail fed from its 6 core supply pads
    ok    core_clk at slow: insertion delay 1.81 to 3.08 ns, limit 3.5 ns
    ok    core_clk at fast: insertion delay 0.79 to 1.54 ns, limit 3.5 ns
    ok    1885 hold buffers, 30585 um2, 3.36% of 910526 um2 of standard cells, limit 8.0%
    ok    utilization 52.97% (910526 um2 of cells, 1735332 um2 of macros, core 2235.8 x 2234.0 um), target 52.0% within 1.0 point
    ok    core_clk at slow: 45 port registers, worst 0.382 ns from the mean 2.281 ns (res_data_out[6]$_DFF_PN0_/CLK), limit 0.500 ns
    ok    0 of 44679 routed signal nets have wires above Metal5
    ok    chain 2 holds 2050 flip-flops, 25.4% of them, 24 to 26% planned
    ok    8069 of 8069 scan flip-flops on a chain
    check_floorplan: 0 failed

runs/ir_and_hold.txt is now this database's record (commit a5b2d99): hold is met in every mode at both corners.
On the third build's netlist (``make scan-flush``, ``make bist-netlist`` and ``make xcheck`` with
``NETLIST_DIR=build/eco1/netlist``)::

    SCAN FLUSH PASS: 8069 flops on 4 chains, 459 bits out after each chain's length, every flop checked after the hand-over, the capture and 64 unload shifts (chains 2068/1954/2050/1997, ...)
    BIST NETLIST PASS: all ten macros pass, and only macro 6 fails with its fault injected (...)
    XCHECK PASS: no control output unknown in 3261 checks over 16405 ns after reset (...)

The second build's netlist had passed the scan flush too. ``make handoff HANDOFF_DB=build/eco1/6_final.odb`` wrote every hand-off view from the second
build's database. On the third build it was stopped before it wrote anything: after commit d29929b changed
eco/timing.tcl, the hand-off target began to rebuild the ECO's rounds under the running sign-off, and was stopped
before the final database or GDS changed.

CI of commit 7b0c6dd (``.ci/run`` in a clean clone with an empty HOME, ``THREADS=4``, beside the third build):
``ci: 9 passed, 0 failed``.

What was not run
----------------

- The end of the third build's sign-off run (DRC, goals, record), at the time of this record.
- ``make signoff`` of both levels from a clean checkout, which takes about five hours (flow, ECO and the two
  sign-off runs).
- ``make pinout`` on the ECO database: the ECO keeps pins, pin order and ports, which the frozen check holds.
- A build with commit d29929b's fanout count.
