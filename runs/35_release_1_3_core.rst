Run 35: release 1.3 laid out again in a larger core
===================================================

Run 34 laid out release 1.3 and filled 53.17% of its 2,236 um core, against the specification's 52% within one
point. The cells had grown by 9,700 um2 over release 1.2, about half of it hold buffers, and the floorplan stage
had counted a growth of 1.21 over the synthesized and scan cells where the routed design came to 1.22. Its
estimate was 53.0%, at the edge of its own window.

The die cannot grow, because the die-area goal holds it at 8.80 to 8.86 mm2 (2,976 um square). The ring of
370 um kept 50 um between the core and the pad cells for the supply ring, whose two 10 um rings, 4 um apart and
6 um from the core, take 30. The floorplan now keeps 40 um there (10 um of clearance to the pad cells), which gives
a 360 um ring and a 2,256 um core, and counts a growth of 1.22 (commit 43b0183, the specification's section Area).
Run 34's cells in that core give 52.2%. The pads stay where they were, since they are placed from the die edge.

The same commit adds a region with 384 must-repair rows at a rebuild to the bench run rebuild_bound, for control
mutant 104. With the mutant, the first pass pushes must-repair rows that the full list refuses, and the rebuild
takes 6,791 cycles, against the 6,695 that section Step time gives that map and that the design takes.

Flow
----

``make finish THREADS=8`` in the working checkout, with the synthesized netlist of run 34 kept (same RTL and
synthesis script, so its stamp matched). The floorplan was written at 06:33 and the GDS at 08:09: global placement
and scan 3 minutes, placement 2, tree and repairs 9, global route 19, detailed route 22, three ECO rounds 30, fill,
extraction and GDS 10. The floorplan stage printed::

    Floorplan: cells 636914 um2 (8104 flip-flops, scan adds 117631), macros 1735332 um2, core 2256 um, die 2976 um, 52.2% expected

(run 34: core 2236 um, 53.0% expected).

.. list-table:: Setup and hold in the flow, slow corner setup and fast corner hold, ns
   :header-rows: 1

   * - stage
     - run 35 setup
     - run 35 hold
     - run 34 setup
     - run 34 hold
   * - global route, before repair
     - -2.22
     - -0.43
     - -4.20
     - -0.49
   * - global route, after repair, the second route and antenna repair
     - -1.03
     - -0.27
     - -0.18
     - -0.24
   * - ECO round 1, on the extraction of the detailed route
     - -2.015
     - -0.193
     - -1.710
     - -0.272
   * - round 2
     - +0.065
     - -0.002
     - -0.124
     - -0.006
   * - round 3
     - +0.069, met on the extraction, nothing repaired
     - +0.001
     - -0.073
     - +0.001
   * - round 4
     - not needed
     -
     - +0.028, met
     - +0.001

Global route ended with no overflow (Metal2 29.1%, Metal3 26.9%), and the detailed route with no violation. Setup
after repair at global route read +0.10 ns, and -1.03 ns once the design was routed again from the start, on long
nets that the new routes gave weak drivers (an a21oi_1 with 0.262 pF and a 3.4 ns slew on the worst path, into
u_core.u_analysis.u_counters.u_col_update.g_column_address.p1_lane[2]). We let the detailed route start there,
because these are slew and capacitance misses that the first ECO round repairs on the extraction: it found 42
drivers with slow edges on failing setup paths and buffered 92 long nets at their drivers, and round 2 read
+0.065 ns.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 43b0183 whose build/ links to the
folder that ``make finish`` had built. Every stage's stamp matched, so no stage ran again. This is not a rebuild
from an empty folder.

The command's lines (notes cut to the ones that bear on the verdict)::

    signoff 1.6d: windowpane_ra (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  placement    3 of 3 items passed, 145 s
    PASS  crossings    14 of 14 items passed, 194 s
            note: listed with a reason, and not verified: other/u_core.spi_read_data, other/u_core.spi_status, other/spi_cs_n, other/u_core.u_resets.frame_armed, other/rst_n
    PASS  grid         11 of 11 items passed, 750 s
    PASS  parasitics   3 of 3 items passed, 809 s
    PASS  equiv        6 of 6 items passed, 810 s
    PASS  electrical   37 of 37 items passed, 812 s
    PASS  slack        72 of 72 items passed, 1004 s
    PASS  corners      18 of 18 items passed, 1006 s
    PASS  bench        18 of 18 items passed, 1802 s
    PASS  exceptions   3 of 3 items passed, 2029 s
    PASS  clocks       29 of 29 items passed, 2031 s
    PASS  constrained  33 of 33 items passed, 2032 s
    PASS  sdc          41 of 41 items passed, 2034 s
    PASS  routing      4 of 4 items passed, 2190 s
    PASS  coverage     3 of 3 items passed, 2207 s
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  macros       19 of 19 items passed, 2276 s
    PASS  power        4 of 4 items passed, 2400 s
    PASS  ir           2 of 2 items passed, 2868 s
    PASS  gatesim      24 of 24 items passed, 3572 s
    PASS  rtl          6 of 6 items passed, 3624 s
    PASS  lvs          27 of 27 items passed, 3977 s
    PASS  mutants      2 of 2 items passed, 4569 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 10343 s
            note: not counted: 1016 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_max_step_cycles: 6759 (at most 1100) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Mutant survivors of the draw of 30: 2, 3, 7 and 17, the same as run 34's on the bench of commit e786f49; 11
and 26 are caught only by the extra bench. In the control draw only 110 survives: 104 is caught by the new region
of rebuild_bound, and 99, which hung a run in run 34, was proved equivalent and redrawn.

Worst slack from the check's reports, ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func, bist
     - +0.0693 (u_core.spare_is_col to the clock gate u_core.u_table.u_slice1.g_spare[6].u_col_gate)
     - +0.1203
     - +0.0006
   * - shift
     - +0.0924
     - +0.1204
     - +0.0006
   * - capture
     - +9.4208
     - +0.1203
     - +0.0006

Own checks
----------

From make signoff, in the clone:

.. list-table::
   :header-rows: 1

   * - check
     - run 35
     - run 34
   * - utilization (``make layout-checks``)
     - ok, 52.13% (914,146 um2 of cells, core 2,256.0 x 2,252.9 um)
     - FAIL, 53.17% (920,226 um2, core 2,235.8 x 2,234.0 um)
   * - hold buffers
     - 1,926 cells, 31,282 um2, 3.42%
     - 2,190 cells, 35,544 um2, 3.86%
   * - insertion delay, core_clk
     - 1.82 to 2.82 ns slow, 0.77 to 1.33 ns fast
     - 1.81 to 3.08 ns slow, 0.79 to 1.56 ns fast
   * - port skew, core_clk
     - 0.263 ns slow, 0.152 ns fast
     - 0.291 ns slow, 0.161 ns fast
   * - signal nets above Metal5
     - 0 of 44,924
     - 0 of 45,256
   * - ``make spi-inputs``, slow setup and fast hold
     - PASS, +1.480 ns (spi_mosi), +2.377 ns (spi_cs_n), hold +20.131 ns
     - PASS, +0.985 ns, +2.324 ns, hold +20.253 ns
   * - ``make ir-drop``, at 1.25 times
     - PASS, recount 0.39% and 0.38%, shift 0.18% and 0.20%, BIST 0.46% and 0.47% as a figure
     - PASS, recount 0.39%, shift 0.31% and 0.25%, BIST 0.45%
   * - ``make scan-flush``
     - PASS, chains of 2,061, 1,992, 2,054 and 1,997
     - PASS, the same
   * - ``make bist-netlist``, ``make xcheck``
     - PASS, PASS (3,261 checks)
     - PASS, PASS
   * - ``make status-crossing``
     - PASS, six seeds, 2,822 to 2,825 polls each
     - PASS
   * - ``make step-time``
     - FAIL, as listed: 6,300, 6,759 and 6,291 cycles; rows_packed_late 1,070
     - FAIL, the same

The IR run wrote runs/ir_and_hold.txt and the maps from the clean clone, so they are release 1.3's now. ``make
check-floorplan`` passed on the new global placement (49.7% before the tree, 40% to 53% allowed), and ``make
check-floorplan-bad`` failed on both of its cases, as it must.

Not run or open
---------------

- The step goal stays open (signoff/pending), as does the ranking width.
- The design's own bench catches 24 of 30 mutants (80.0%), under the 85% that binds at a release. The README's
  section Mutant survivors gives the reasons why 2, 3, 7 and 17 change no pin, from the RTL and a probe copy that
  printed each one's trigger condition (not committed). ``signoff run --release`` was therefore not run.
- ``make signoff`` from an empty build folder was not run; the flow started from run 34's synthesized netlist.
- The -bad targets of the own checks other than ``make check-floorplan-bad`` were not run on this database, and
  ``make ingress-latency`` was not run again (its RTL is run 34's).
- The DRC took 10,343 s, against 8,895 s in run 34, one deck running alone for most of it.
