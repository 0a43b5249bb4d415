Run 22: SIGNOFF PASS from a clean checkout of ed910a1
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a new worktree of commit ed910a1 with build/ empty. It is the
first clean build with the buf_16 branch buffers of commit 9d7a023, which answer the clock-slew miss of run 18
(202.31 ps at ``u_columns.pair_bit[1]``), and the first sign-off with the extra bench's clock-root rule. The flow took
45 minutes to GDS and the sign-off command 68 minutes. Its flow figures equal those of run 21 in every ECO round,
as they should at the same thread count.

Flow
----

- Synthesis: 31,233 logic cells, 8,042 flip-flops.
- Tree: trunks of ``fr_clk`` (3 buffers, 1,230 um), ``scan_clk_a`` (3, 1,244 um) and ``scan_clk_b`` (4, 1,378 um);
  61 branch buffers made buf_16.
- Global route: no overflow. Detailed route: 0 violations, 0 antenna violations.

.. list-table:: ECO rounds
   :header-rows: 1

   * - round
     - setup on its extraction (ns)
     - hold (ns)
     - slew and capacitance pins
     - long nets buffered
     - delay cells
     - cells changed, nets routed again
   * - 1
     - -1.975
     - -0.181
     - 115
     - 117
     - 0
     - 278, 545
   * - 2
     - -0.012
     - -0.014
     - 3
     - 3
     - 2
     - 13, 25
   * - 3
     - +0.076
     - +0.001
     - 0
     - 0
     - 0
     - none: met

Sign-off
--------

``signoff run signoff/windowpane_ra.toml -j 8 --record --out build/signoff/full`` (build_rel12):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 72 of 72. Worst setup +0.076 ns (``shift``, slow), +0.103 ns in ``func`` and ``bist``, +9.18 ns in
       ``capture``; worst hold +0.0015 ns at the fast corner and +0.010 ns at the slow corner
   * - clocks
     - pass, 29 of 29: clock slew at typical 114.47 ps at ``u_core.u_table.u_ingress.end_stage[1]``, 0 of 8,042
       pins over 150 ps; port-register skew 0.431 ns slow, 0.220 ns fast
   * - mutants
     - pass, 26 of 30 (2 more proved equivalent), control 19 of 20; the design's own bench alone 83.3%
   * - drc
     - pass, 3 of 3, every deck to its end with density, in 4,123 s; 1,016 markers inside the pad cells' black
       boxes (Pad.fR) not counted
   * - lvs
     - pass, 27 of 27
   * - every other check
     - pass (bench 18 of 18, gatesim, coverage, electrical 37 of 37, parasitics, corners, constrained, crossings,
       ir, power, goals 4 of 4 with the die at 8,856,576 um2)
   * - verdict
     - ``SIGNOFF PASS windowpane_ra: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout checks
     - pass: insertion delay 1.82 to 2.99 ns slow, 0.80 to 1.45 ns fast; hold buffers 3.57% (1,977 cells);
       utilization 52.77%; port-register skew 0.452 ns slow; 0 of 43,842 signal nets above Metal5
   * - IR drop
     - pass: recount 0.39% on each rail at 1.25 times, shift 0.20% and 0.21%; BIST 0.47% and 0.45%
   * - scan flush
     - fail, 17 errors: the capture miss of runs 17 and 18 (``u_table.bank_held`` of bank 2)
   * - BIST and four-state runs
     - pass

Sign-off passed, but the design is not signed off, because the netlist scan flush fails. Run 23 answers it with
the read-data change of commit 9da698e.
