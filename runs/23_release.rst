Run 23: release 1.0, SRAM read data zeroed in test mode
=======================================================

The netlist scan flush of runs 17 to 22 missed 17 captures: in capture, bank 0's macro returned a word that no
write had reached, its read register took the unknown word, and through the table update it reached the
write-data clock gates of banks 2 and 3 half a cycle before their edge (pending row of commit ed910a1). Commit
9da698e makes the read data register of every ``wp_sram`` take zeros while ``test_mode`` is high, so no capture
response depends on the macros' contents. This changes frozen RTL, with the scan-flush miss as its reason. The
specification's Scan section now says that ingress sees every way empty in capture, and the bench's test_modes
run checks the capture-mode port rules in place of an overflow verdict (commit 5f7390b).

Three flow changes followed from it:

- The clock-tree stage hangs each macro's clock pin on the leaf of its read registers, which it found as the
  direct loads of the macro's outputs. With a gate in between it stopped (``no output register of
  u_core.u_analysis.u_counters.u_col_multi.g_macro.u_macro shares its clock``). Commit 38e993e follows the data
  through one gate.
- ``test_mode`` now reaches over 750 gates across the die. The net is constant in every mode, so repair_design
  left it to the single buf_8 at its pad, and the first ECO extraction read a 9.4 ns edge on 360 pins (683 slew
  and capacitance misses in all, ``_34509_/A 2.51 9.44 -6.93 (VIOLATED)``). Commit 88fbfb5 lifts the case
  analysis for the placement stage's repair_design, which then built the tree (1,691 buffers in 119 nets against
  1,604 in 126 on run 22). That run was stopped in its first ECO round and restarted from placement.

Run 23 is ``make finish THREADS=8`` in a worktree of commit 88fbfb5, restarted from placement on the synthesis
and global placement of the stopped run (their stamps matched), then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in the same worktree, whose stamps matched every stage, so it ran only the sign-off
command and the project's own checks.

Flow
----

- Synthesis: 31,666 logic cells (31,233 in run 22), 8,042 flip-flops.
- Floorplan: 71.6% effective utilization of the free area (71.5% in run 22), core 2,236 um, die 2,976 um.
- Tree: trunks of ``fr_clk`` (3 buffers, 1,230 um), ``scan_clk_a`` (3, 1,244 um) and ``scan_clk_b`` (4, 1,378 um);
  60 branch buffers made buf_16. Repair ended at +0.10 ns of setup on placement estimates.
- Global route: no overflow, 16.7% usage.
- Detailed route: 0 violations, 0 antenna violations.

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
     - -1.916
     - -0.229
     - 161
     - 146
     - 0
     - 326, 644
   * - 2
     - +0.192
     - -0.068
     - 4
     - 2
     - 6
     - 19, 34
   * - 3
     - -0.081
     - -0.020
     - 0
     - 1
     - 2
     - 3, 6
   * - 4
     - +0.192
     - 0.000
     - 0
     - 0
     - 0
     - none: met

Sign-off
--------

``signoff run signoff/windowpane_ra.toml -j 8 --record --out build/signoff/full`` (build_rel13), 65 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, 72 of 72. Worst setup +0.192 ns in ``func`` and ``bist`` (``u_ingress.pad_data[17]``, from its input
       pad), +0.374 ns in ``shift``, +9.67 ns in ``capture``; worst hold +0.0001 ns at the fast corner
       (``u_col_multi`` macro, ``A_DIN[3]``) and +0.002 ns at the slow corner
   * - clocks
     - pass, 29 of 29: clock slew at typical 88.19 ps (``u_sweep.col_mode``), 0 of 8,042 pins over 150 ps
   * - electrical, parasitics, corners, constrained, exceptions, crossings
     - pass (electrical 37 of 37, constrained 33 of 33)
   * - bench, gatesim, coverage
     - pass: 18 of 18, 24 of 24, lines 99.5% and branches 99.2%
   * - mutants
     - fail, 2 of 3 items: 26 of 30 caught (mutants 2 and 20 proved equivalent), control 19 of 20, both pass; the
       third item fails because the pending row of commit 259f4a6 had nothing under it. The CI run of the same
       commit, on a machine loaded with two other runs, left mutant 2's proof undecided at the command's 20 s CPU
       limit and read 25 of 30, which is why the row was there
   * - drc, lvs
     - pass: DRC 3 of 3, every deck to its end with density, in 3,844 s (1,016 Pad.fR markers inside the pad cells'
       black boxes not counted); LVS 27 of 27
   * - size, goals
     - pass: 31,666 logic cells (33,597 after synthesis), die 8,856,576 um2, bench step goals met
   * - verdict
     - ``SIGNOFF FAIL windowpane_ra (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt,
       levels, faults, record``

Commit 69ca214 removes the mutants row. Run 24 repeats this build from an empty folder at that commit.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - run 22
     - run 23
   * - scan flush
     - fail, 17 errors
     - pass: 8,042 flops on chains of 1,703, 1,954, 2,388 and 1,997, every flop checked after the hand-over, the
       capture and 64 unload shifts
   * - BIST on the netlist, four-state run
     - pass
     - pass (macro 6 alone fails with its fault; 3,261 checks)
   * - insertion delay, slow
     - 1.82 to 2.99 ns
     - 1.88 to 3.37 ns
   * - hold buffers
     - 3.57%
     - 3.26% (1,813 cells)
   * - utilization
     - 52.77%
     - 52.86%
   * - IR drop at 1.25 times, recount and shift
     - 0.39%, 0.21%
     - 0.39%, 0.19%
   * - each own check's bad case, ``make pinout-bad``
     - not run
     - each failed, as it must

``make pinout``, ``make layout-picture``, ``make picture`` and ``make handoff`` ran on this database; every
hand-off view was written.

Insertion delay
---------------

The latest register is ``u_columns.g_max[1].value[20]``, at 3.24 ns without derates. Its clock runs from group 1's
root through a wire buffer, a branch buffer of 0.51 ns driving 0.15 pF, a length buffer and a second wire buffer
of 0.40 ns to the leaf of the maxima gate of codeword 1, which sits on the far side of the die from the root, and
the gated subtree adds 0.38 ns. Run 22 placed the same gate nearer its root and read 2.99 ns. The figure is inside
the specification's 3.5 ns. Bringing it under the planned 3.2 ns again needs the gate's leaf moved nearer the root
or its branch buffered, which has not been tried.
