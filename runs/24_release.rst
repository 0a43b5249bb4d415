Run 24: release 1.0 from an empty build folder
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a new worktree of commit 88fbfb5 with build/ empty, to repeat
run 23 as one run. Before its sign-off step began, the worktree moved to commit 69ca214, which removes the stale
mutants row and changes documents and runs/ only, so the sign-off command and the project's own checks read
69ca214. The flow took 50 minutes to GDS and the sign-off command 74 minutes.

Every ECO round read what it read in run 23 (-1.916, +0.192, -0.081 and +0.192 ns of setup; -0.229, -0.068, -0.020
and 0.000 ns of hold), and the final database is byte for byte run 23's (sha256 2bf6ebd614c1 for both
6_final.odb). The pinout, the hand-off views and the bad cases of the project's checks, run on run 23's database,
therefore stand for this one. The GDS files differ only in their stream time stamps, which the sign-off DRC and
LVS read again here.

Sign-off
--------

``signoff run signoff/windowpane_ra.toml -j 8 --record --out build/signoff/full`` (build_rel14):

.. list-table::
   :header-rows: 1

   * - check
     - run 24
     - run 23
   * - slack
     - pass, 72 of 72; setup +0.192 ns, hold +0.0001 ns
     - the same
   * - clocks
     - pass, 29 of 29; clock slew 88.19 ps at typical
     - the same
   * - mutants
     - fail: 25 of 30 (83.3%, 85% needed), 1 proved equivalent; control 19 of 20 passes
     - 26 of 30, 2 proved equivalent; failed only on the stale row
   * - drc
     - pass, 3 of 3, every deck with density, in 4,457 s
     - pass, in 3,844 s
   * - lvs
     - pass, 27 of 27 (207,129 instances, 44,773 nets, 72 ports)
     - the same
   * - every other check
     - pass
     - pass
   * - verdict
     - ``SIGNOFF FAIL windowpane_ra (not signed off): 28 passed; failed: mutants``
     - ``SIGNOFF FAIL``, on the stale mutants row

The mutants differ in one proof. For mutant 2 (``rtl/wp_list_build.sv:366``, bit 2 of lane 2's tag sum stuck at
1), run 23's proofs/proof2.log ends ``Networks are equivalent.  Time = 4.85 sec``; run 24's ends ``Reached limit
on the number of timeframes (8).`` with no result, under the command's ``prlimit --cpu=20``. The check then
counts it a survivor. The same flip between runs of one commit showed in CI. signoff/pending now holds it as a
'tool:' row.

Project checks
--------------

All pass, with run 23's figures: scan flush on chains of 1,703, 1,954, 2,388 and 1,997; BIST clean and with
macro 6's fault; the four-state run (3,261 checks); insertion delay 1.88 to 3.37 ns slow; hold buffers 3.26%;
utilization 52.86%; port-register skew 0.452 ns slow; 0 of 44,272 signal nets above Metal5; IR drop 0.39% in the
recount sweep and 0.19% in scan shift at 1.25 times (runs/ir_and_hold.txt, which names commit 69ca214).

Not run
-------

``signoff run --release``: the design's own bench catches 25 of 30 mutants at best, and the allocation step after a
list rebuild misses its limit, so its bars cannot pass.
