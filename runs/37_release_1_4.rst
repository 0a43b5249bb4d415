Run 37: release 1.4, the supply ring's TopMetal2 wires 5 um apart
=================================================================

Release 1.3's supply ring broke the kit's rule TM2.bR: TopMetal2 lines keep 5.0 um apart where one of them is wider
than 5.0 um and they run side by side for more than 50.0 um. On the north and south edges the ring's VDD and VSS
wires run on TopMetal2, each 10 um wide, for the whole 2,288 um of the edge, and they were 4 um apart. The sign-off
command's drc runs the kit's deck with its recommended rules, TM2.bR among them, and passed run 35 with both gaps in
place: that deck's TM2.bR gives no marker there (below).

Commit ebb156e gives the ring 5 um between its TopMetal2 wires (``-spacings {4.0 5.0}`` in flow/pdn.tcl; TopMetal1,
on the east and west edges, has no such rule and keeps 4 um). The outer VDD wire moves 1 um outward on the north and
south edges, to y 331.88 to 341.88 and 2,636.76 to 2,646.76 um, so the wires keep 11.9 um (south) and 9.2 um (north)
from the pad cells. Nothing else in the grid moves: the VDD pads' straps end on the moved wire, and pdngen's pad
straps stop 2 um short of it as before.

Commit e451c37 adds rules/topmetal2_wide_space.drc, written from the rule's text, as an own deck of the sign-off
configuration and as ``make topmetal2-rule``, to stand in for the kit's TM2.bR. Its separation check runs with
shielding off: with KLayout's default shielding the same check gave no marker on two plain 10 um lines 4 um apart,
where the wide part of the metal shares every edge with the metal itself (the cause was not traced inside KLayout).

Before the flow
---------------

A GDS of the power grid stage (pads, bond pads, macros and the grid; no standard cells and no fill), made by a
script under build/ that is not committed, once from the grid of ebb156e's parent and once from ebb156e's:

.. list-table::
   :header-rows: 1

   * - check
     - ring 4 um apart (release 1.3)
     - ring 5 um apart (release 1.4)
   * - ``make topmetal2-rule TOPMETAL2_GDS=...``
     - FAIL, 2 markers: (344, 342.88) to (2632, 346.88) and (344, 2631.76) to (2632, 2635.76)
     - PASS, 0 markers
   * - the kit's own deck, run_drc.py ``--table=topmetal2`` with its recommended rules on
     - no marker
     - no marker

The kit's deck also gave no marker on the drawn case of two 10 um lines 4 um apart. The rule's markers at the ring
come from the own deck alone.

``signoff run signoff/windowpane_ra.toml -D flow=FOLDER --only drc -j 4`` on the 4 um grid's GDS and a database
of the same stage, with the own deck in the configuration, printed::

    FAIL  drc          4 of 18 items passed, 4291 s
            fail own/topmetal2_wide_space/TM2.bR: 2 of 'TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um, under 5.0 um' at (1488.00, 344.88) in windowpane_ra, (1488.00, 2633.76) in windowpane_ra

These are the two places at which TM2.bR was found on release 1.3. The kit's deck inside the same run executed its
TM2.bR (its log says so) and wrote no marker for it. The other thirteen failed items of that run are density rules,
which a layout with no cells and no fill cannot meet. ``make topmetal2-rule-bad`` failed on its bad
case and passed the four good ones, as it must.

Flow
----

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit ebb156e with an empty build folder
(11:25). Before the sign-off stage began, the clone was brought to commit e451c37 (own deck, configuration,
Makefile targets, the specification's and the floorplan script's comments). The floorplan script's change is a
comment: ``make picture`` later ran the floorplan stage again for it, which wrote the same database (sha256
2c6b23ab76a9), and no later stage ran. After the run, the comments in the own deck, the Makefile and the
configuration were corrected: they had said that the sign-off command's drc does not run the kit's recommended
rules, where its log shows that it runs TM2.bR. No line that the deck or the flow executes changed.

Synthesis 11:25, floorplan and grid 11:26, global placement and scan 11:28, placement 11:29, tree and repairs
11:35, global route 11:47, detailed route 12:00, three ECO rounds 12:18, fill, extraction and GDS 12:24. The
floorplan stage printed run 35's line::

    Floorplan: cells 636914 um2 (8104 flip-flops, scan adds 117631), macros 1735332 um2, core 2256 um, die 2976 um, 52.2% expected

Global route ended with no overflow (Metal2 29.05%, Metal3 26.91%) and the detailed route with no violation and no
antenna fault. Setup and hold in the flow (slow setup, fast hold, ns) followed run 35's: global route before repair
-2.22 and -0.43, after repair +0.10; ECO round 1 -2.01 and -0.19, round 2 +0.06 and -0.00, round 3 +0.07 and 0.00.

.. list-table:: Databases, sha256 (first 12 digits)
   :header-rows: 1

   * - file
     - run 37
     - run 35
   * - 1_synth.v
     - c2708feb3e9c
     - c2708feb3e9c
   * - 4_cts.odb
     - d663652b53a6
     - b341a0e24a90
   * - 5_2_route.odb
     - 85bf8b8ae800
     - 882a934ca186
   * - 5_3_eco.odb
     - 99a8ee63c6d7
     - 382846b93f3b
   * - 6_final.odb
     - a5025fe13dbd
     - 59be69d33b6c

runs/placement.png, written again from this run's placement, is byte for byte the one of run 35.

Sign-off
--------

The sign-off stage of the same ``make signoff`` (12:24 to 13:47), in the clone at commit e451c37, with the own deck
in the configuration. The command's lines (notes cut to the ones that bear on the verdict)::

    signoff 1.6d: windowpane_ra (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 55 s
    PASS  placement    3 of 3 items passed, 84 s
    PASS  crossings    14 of 14 items passed, 131 s
            note: listed with a reason, and not verified: other/u_core.spi_read_data, other/u_core.spi_status, other/spi_cs_n, other/u_core.u_resets.frame_armed, other/rst_n
    PASS  equiv        6 of 6 items passed, 550 s
    PASS  parasitics   3 of 3 items passed, 553 s
    PASS  electrical   37 of 37 items passed, 555 s
    PASS  grid         11 of 11 items passed, 667 s
    PASS  slack        72 of 72 items passed, 673 s
    PASS  corners      18 of 18 items passed, 674 s
    PASS  bench        18 of 18 items passed, 723 s
    PASS  clocks       29 of 29 items passed, 1160 s
    PASS  exceptions   3 of 3 items passed, 1161 s
    PASS  constrained  33 of 33 items passed, 1162 s
    PASS  sdc          41 of 41 items passed, 1163 s
    PASS  routing      4 of 4 items passed, 1379 s
    PASS  coverage     3 of 3 items passed, 1397 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  power        4 of 4 items passed, 1412 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  macros       19 of 19 items passed, 1632 s
    PASS  gatesim      24 of 24 items passed, 1981 s
    PASS  rtl          6 of 6 items passed, 2047 s
    PASS  mutants      2 of 2 items passed, 2708 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  lvs          27 of 27 items passed, 2974 s
    PASS  drc          4 of 4 items passed, 4978 s
            note: not counted: 1016 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_max_step_cycles: 6759 (at most 1100) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The drc check's four items are the own deck (``own/topmetal2_wide_space``, 0 markers in its report), the GDS held to
the database (wires and cells) and the kit's deck (863 rules and density). runs/signoff.csv came out byte for byte
as run 35 wrote it, so its 22 figures (slack, power, wire length, cell area and the bench's) did not change. From
the command's report: worst setup +0.0693 ns (``func`` and ``bist``, slow), +0.0924 ns in ``shift``, +9.4208 ns in
``capture``; hold +0.00058 ns fast and +0.1203 ns slow; utilization 52.13%; IR drop 0.25% in its own analysis. The DRC took 4,978 s against run 35's 10,343 s.

Own checks
----------

From the same ``make signoff``, which ended with exit 1, on step-time (the listed miss) and on ir-drop:

.. list-table::
   :header-rows: 1

   * - check
     - run 37
   * - ``make layout-checks``
     - ok: insertion 1.82 to 2.82 ns slow, 0.77 to 1.33 ns fast; 1,926 hold buffers, 31,282 um2, 3.42%; utilization
       52.13% (914,146 um2 of cells, core 2,256.0 x 2,252.9 um); port skew 0.263 ns slow, 0.152 ns fast; 0 of 44,924
       signal nets above Metal5
   * - ``make spi-inputs``
     - PASS in all four runs
   * - ``make step-time``
     - FAIL, as listed: 6,300, 6,759 and 6,291 cycles
   * - ``make status-crossing``
     - PASS, six seeds, 2,822 to 2,825 polls each
   * - ``make ir-drop``
     - FAIL inside make signoff: ``IR DROP FAIL: no record from a tree that differs from e451c37-dirty:
       doc/pinout.rst, runs/layout.png``, since ``make pinout`` and ``make layout-picture`` had written into the
       clone while the sign-off ran. Run again by hand with both files restored: PASS, recount 0.39% on ``VDD`` and
       0.38% on ``VSS``, shift 0.18% and 0.20%, BIST 0.46% and 0.47% as a figure (runs/ir_and_hold.txt)
   * - ``make scan-flush``
     - PASS, chains of 2,061, 1,992, 2,054 and 1,997
   * - ``make bist-netlist``, ``make xcheck``
     - PASS, PASS (3,261 checks)
   * - ``make topmetal2-rule``
     - not run by this make signoff, whose recipe was read from commit ebb156e's Makefile before the target existed;
       run by hand on the final GDS afterwards: PASS, 0 markers

Every figure is run 35's but the IR drop's millivolts, which moved by up to 0.02 mV (recount ``VSS`` 3.29 mV against
3.27); the percentages are unchanged. runs/layout.png, runs/ring_south.png (``make ring-picture``: the ring at the middle of the south edge,
TopMetal1 and TopMetal2, with the VDD pad's strap), doc/pinout.rst (its first line alone changes: the database's
sha256) and ``make handoff`` (build/handoff) came from this final database.

.. image:: ring_south.png
   :width: 360
   :alt: the supply ring at the middle of the south edge, TopMetal1 and TopMetal2

CI: ``.ci/run`` with an empty HOME in a clean clone of commit 022dba7, and again of commit a4f8702 (this record, with
the corrected comments): ``ci: 9 passed, 0 failed`` both times (19 and 20 minutes), the new step ``topmetal2-bad``
among them.

Not run or open
---------------

- The step goal stays open (signoff/pending), as does the ranking width.
- The design's own bench catches 24 of 30 mutants (80.0%), under the 85% that binds at a release, so ``signoff run
  --release`` was not run.
- The kit's deck, as the sign-off command runs it, gives no TM2.bR marker on the 4 um ring or on the drawn case; the
  own deck stands in for that rule. Whether the kit's TM2.bR misses other geometries was not studied.
- The -bad targets of the own checks other than ``make topmetal2-rule-bad`` were not run on this database, and
  ``make ingress-latency`` was not run again (same RTL).
