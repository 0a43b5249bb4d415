Run 18: the final design
========================

Run 17's clean build of commit a6543fb left setup and hold to the ECO's last rounds. Run 18 takes run 17's
databases up to the ECO's third round unchanged (synthesis to detailed routing and ECO rounds 1 to 3, all at
``THREADS=8``) and runs further ECO rounds with the ECO script of later commits:

- round 4 again, on run 17's own extraction of its third round, and rounds 5 and 6 with commit cacc1e6, which
  buffers drivers with slow edges on failing setup paths;
- rounds 7 and 8 with commit 2214959 (7792f08 and its fix), which puts delay cells at the last hold misses.

Each round ran flow/extract.tcl and flow/eco.tcl as the Makefile's ECO loop runs them (build_eco/rounds.sh and
round7.sh, not committed). The eighth round's database became build/flow/5_3_eco.odb of a worktree of commit
2214959, whose ECO stamp was written for that commit's script, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
there remade the finish stage, the extraction and the GDS, then ran the sign-off command and the project's own
checks. The flow's stamps matched from synthesis to detailed routing, so nothing before the ECO was remade. This is
not a rebuild from a clean checkout: the run whose every stage ran at one commit from an empty build/ is run 17.

ECO
---

.. list-table::
   :header-rows: 1

   * - round
     - script
     - setup on its extraction (ns)
     - hold (ns)
     - drivers buffered (slow setup edges)
     - delay cells at hold misses
     - cells changed, nets routed again
   * - 1 to 3
     - a6543fb (run 17)
     - -1.303, -0.918, -0.759
     - -0.191, -0.066, -0.020
     - as run 17
     - none
     - as run 17
   * - 4
     - cacc1e6
     - -0.727
     - -0.020
     - 6 (6)
     - none
     - 6, 12
   * - 5
     - cacc1e6
     - +0.003
     - -0.020
     - 0
     - none
     - 1, 2
   * - 6
     - cacc1e6
     - +0.003
     - -0.020
     - 0
     - none
     - 0, 0: hold repair read the miss as met without a change
   * - 7
     - 2214959
     - +0.003
     - -0.019
     - 0
     - 6, at two pins
     - 6, 8
   * - 8
     - 2214959
     - +0.003
     - +0.003
     - 0
     - none
     - none: met

The seventh round's list of hold misses held each endpoint once for each mode that missed, so it put four delay
cells in a row in front of the scan input of ``u_columns.g_max[9].value[9]`` and two in front of the BIST data input
of the column multi-fail macro. The next extraction met setup and hold with them. Commit db42084 gives each pin
one cell; it did not run here.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - limit
   * - utilization
     - 52.85% (904,634 um2 of cells, 1,735,332 um2 of macros, core 2,235.8 by 2,234.0 um, die 2,976 um)
     - 52% within one point
   * - hold buffers
     - 2,385 cells, 38,788 um2, 4.29% (scripts/layout_figures.tcl of db42084, which counts the ECO's six delay
       cells; the script of 2214959 in the make run read 2,379 cells and 4.28%)
     - under 8%
   * - ``core_clk`` insertion delay
     - 1.94 to 3.04 ns slow, 0.84 to 1.41 ns fast
     - under 3.5 ns
   * - ``core_clk`` port registers from the mean
     - 0.374 ns slow (``res_data_out[6]``), 0.177 ns fast; 45 port registers
     - 0.5 ns
   * - signal nets above Metal5
     - 0 of 44,211
     - none

Sign-off
--------

``signoff run signoff/windowpane_ra.toml -j 8 --record --out build/signoff/full`` (build_rel8/signoff/full):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, antenna, equiv, crossings, grid, corners, routing, exceptions,
       constrained, sdc, macros
     - pass
   * - bench
     - pass, 18 of 18
   * - gatesim
     - pass, 24 of 24
   * - coverage
     - pass, 3 of 3
   * - parasitics
     - pass, 3 of 3
   * - electrical
     - pass, 37 of 37
   * - slack
     - pass, 72 of 72. Worst setup +0.0033 ns in ``func`` and ``bist`` at the slow corner, +0.0334 ns in
       ``shift``, +9.275 ns in ``capture``; worst hold +0.0034 ns at the fast corner (``func``, ``capture``,
       ``bist``; +0.0035 ns in ``shift``) and +0.0153 ns at the slow corner (timing/MODE/CORNER/setup.rpt and
       hold.rpt)
   * - clocks
     - open, 25 of 29: clock slew at typical, 1 of 8,042 pins over 150 ps in each mode, 202.31 ps at
       ``u_columns.pair_bit[1]`` (pending row); the port-register skew items pass in every mode
   * - power
     - pass
   * - ir
     - pass, 2 of 2
   * - rtl
     - pass, 6 of 6
   * - mutants
     - open, 1 of 2 items: 24 of 30 caught (80% against 85%), 1 more proved equivalent; the control-logic item
       passes (pending row)
   * - lvs
     - pass, 27 of 27
   * - drc
     - pass, 3 of 3: every deck ran to its end, density included, in 10,243 s; 1,016 markers inside the pad
       cells' black boxes, where a bond pad meets its I/O cell (rules Pad.fR), are not counted by the check
   * - goals
     - pass, 4 of 4 (die 8,856,576 um2 among them)
   * - frozen, rebuilt, levels, faults, record
     - not applicable to this configuration; ``--record`` wrote 20 figures to runs/signoff.csv
   * - verdict
     - ``SIGNOFF OPEN windowpane_ra (not signed off): 27 passed; open: mutants, clocks`` (build_rel8/signoff_full.log,
       the last line of the run)

The ECO's last extraction read +0.003 ns of setup and +0.003 ns of hold; sign-off reads +0.0033 and +0.0034 ns.


Project checks on the final netlist
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR drop and hold per mode (runs/ir_and_hold.txt, commit 2214959)
     - pass: recount 0.39% on ``VDD`` and ``VSS``, shift 0.20% and 0.21% at 1.25 times; BIST 0.47% and 0.45%.
       Hold met in every mode at both corners, worst +0.003 ns at the fast corner
   * - scan flush
     - fail, as in run 17: 17 flip-flops of ``u_table.bank_held`` on chain 2 hold an unknown value after the
       capture cycle. Two probes of this simulation (the bench with a VCD of the flop and of its clock gate,
       build outside the repository) showed the gate's enable going unknown 0.1 ns after the rising capture edge
       of groups 0 and 1, and its gated clock going unknown at the falling edge that clocks group 2. The source of
       the unknown value was not traced (pending row scan_flush_capture)
   * - BIST on the netlist
     - pass: all ten macros clean, and macro 6 alone fails with its fault injected
   * - four-state run
     - pass, 3,261 checks
   * - each own check's bad case, and the pinout script's two
     - each failed, as it must
   * - ``make handoff``
     - every view written (build_rel8/handoff)
   * - ``make pinout``, ``make layout-picture``, ``make picture``
     - doc/pinout.rst, runs/layout.png and runs/placement.png rewritten from this database

Not checked
-----------

- The cause of the scan-flush miss.
- Whether the ECO script of db42084 (one delay cell a pin) converges as rounds 7 and 8 did: it did not run.

