Run 28: make signoff from an empty build folder at commit cc9acc0
=================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit cc9acc0 with build/ empty, as the
evidence run of the closure work: the flow to GDS, then ``signoff run signoff/windowpane_ra.toml -j 8 --record``
beside the project's own checks (``make layout-checks``, ``make step-time``, ``make ir-drop``, ``make
scan-flush``, ``make bist-netlist`` and ``make xcheck`` on the final database and netlist). Against the release's
commit 88fbfb5, cc9acc0 changes no file that the flow reads: only the bench (its ``+whole_steps`` option, and the
row list rule that the sign-off configuration adds to the extra bench), the Makefile's step-time target, signoff/pending and documents.

The flow took 103 minutes to GDS (20:45 to 22:28 on the run's clock; CI of the same commit ran beside it for its
first 14 minutes) and the sign-off command 137 minutes (22:30 to 00:47, DRC the last check to end). Both took longer than in run 24 (50 and 74
minutes), on another machine of the same size. By the stage logs' times, synthesis to placement took 7 minutes,
the tree and its repairs 11, global route 17, detailed route 20, the four ECO rounds 38 and finishing, seal ring
and stream 10; DRC alone took 8,239 s against 4,457 s in run 24.

Every ECO round read what it read in runs 23 and 24: setup -1.916, +0.192, -0.081 and +0.192 ns, hold -0.229,
-0.068, -0.020 and 0.000 ns, with 219 hold misses in the first round, and the fourth round found nothing to
repair. The final database is byte for byte that of runs 23 and 24 (sha256 2bf6ebd614c1 for each 6_final.odb), so
the pinout, the hand-off views and the bad cases of the project's checks, run on run 23's database, stand for
this one.

``make layout-picture`` on this run's GDS drew runs/layout.png byte for byte as from run 23's.

Sign-off
--------

``signoff run signoff/windowpane_ra.toml -j 8 --record --out build/signoff/full``:

.. list-table::
   :header-rows: 1

   * - check
     - run 28
     - run 24 (release 1.0)
   * - slack
     - pass, 72 of 72; setup +0.192 ns, hold +0.0001 ns
     - the same
   * - clocks
     - pass, 29 of 29
     - the same
   * - electrical
     - pass, 37 of 37
     - the same
   * - gatesim
     - pass, 24 of 24
     - the same
   * - ir
     - pass, 2 of 2
     - the same
   * - mutants
     - pass: 26 of 30 (86.7%, 85% needed) with the extra bench, mutant 2 a survivor with its proof undecided; the design's own bench alone 80.0% (24 of 30); control 19 of 20
     - fail: 25 of 30, 1 proved equivalent, without the row list rule
   * - drc
     - pass, 3 of 3, every deck to its end with density, in 8,239 s (1,016 markers inside the pad cells' black boxes, where a bond pad meets its I/O cell, not counted by the check)
     - pass, 3 of 3, in 4,457 s
   * - lvs
     - pass, 27 of 27
     - pass, 27 of 27
   * - every other check
     - pass; lock, frozen, rebuilt, levels, faults and record not applicable (the clone has no locked copy beside it; ``signoff lock`` in the main checkout read ``LOCK PASS``)
     - pass
   * - verdict
     - ``SIGNOFF PASS windowpane_ra: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``
     - ``SIGNOFF FAIL windowpane_ra (not signed off): 28 passed; failed: mutants``

Mutant 2's equivalence proof (``rtl/wp_list_build.sv:366``) was undecided under the command's CPU limit, as in run
24 and the CI run, so mutant 2 counts as a survivor. The row list rule of the extra bench (commit 9f243ed) catches
mutant 10, so the check passes whether that proof ends in time or not. The other survivors are 3, 7 and 16, and 108
in control logic, each traced in the README (section Mutant survivors). The design's own bench alone, which binds
at a release, reads 80.0%.

Project checks
--------------

From the run's make log: insertion delay 1.88 to 3.37 ns at the slow corner and 0.82 to 1.68 ns at the fast
one (limit 3.5 ns); 1,813 hold buffers, 3.26% of standard-cell area by scripts/layout_figures.tcl and 1,805, 3.25%,
by the IR script's hold pass; utilization 52.86%; port-register skew 0.452 ns slow; 0 of 44,272 routed signal
nets above Metal5; IR drop 0.39% in the recount sweep and 0.19% in scan shift at 1.25 times (runs/ir_and_hold.txt,
which names commit cc9acc0); scan flush PASS on chains of 1,703, 1,954, 2,388 and 1,997 flip-flops; BIST on the
netlist PASS, clean and with macro 6's fault; four-state run PASS in 3,261 checks.

``make step-time`` fails, as it must while the allocation step after a list rebuild misses its limit:

.. code-block:: text

   whole steps full_list: 13 uncontended, longest 6300 cycles, over 1100: full_list step 13 (6300 cycles, rebuilt 1)
   whole steps refill_full_lists: 31 uncontended, longest 6759 cycles, over 1100: refill_full_lists step 18 (6759 cycles, rebuilt 1)
   whole steps workload: 6 uncontended, longest 6291 cycles, over 1100: workload step 20 (6291 cycles, rebuilt 1)
   whole steps rows_packed_late: 16 uncontended, longest 1070 cycles, over 1100: none
   STEP TIME FAIL

So ``make signoff`` ends with an error although the sign-off command's verdict is ``SIGNOFF PASS``. The miss stands
in signoff/pending as allocation_step_rebuild, with its three attempts.

CI
--

``.ci/run`` with an empty HOME in a clean clone of cc9acc0 at ``THREADS=4``: ``ci: 6 passed, 0 failed``. Its
mutants check passed with the design's own bench at 80.0% (mutant 2's proof undecided), its coverage at 99.5% of
lines and 99.2% of branches, and the ingress latency test read 6 edges for all 721 table writes.

Run 27
------

The same command at commit d460550 (which differs from cc9acc0 only in runs/) ended when its machine was
replaced, while DRC and LVS were still running. Its build folder went with the machine, and none of its figures
stands in the README's table. From its logs while it ran: the same ECO rounds and the same final database
(sha256 2bf6ebd614c1), every sign-off check up to then passing, mutants 27 of 30 with mutant 2 proved equivalent,
and the same project-check figures as above.

Not run
-------

``signoff run --release``: the design's own bench catches 24 or 25 of 30 mutants, and the allocation step after a
list rebuild misses its limit, so its bars cannot pass.
