Runs 19 to 21: clean builds lost with their machines
====================================================

Three `make signoff` runs after run 18 reached the end of the flow, and each ended when its machine was replaced.
Their build folders went with the machines, so no database, report or log of them is left, and none of their
figures stands in the README's table. The figures below were read from their logs while they ran.

Run 19
------

A clean checkout of commit 906cba9 at ``THREADS=8``. It reached the GDS stream, and ended there.

Run 20
------

A clean checkout of commit f8e5d92 at ``THREADS=8`` (``make signoff THREADS=8 SIGNOFF_ARGS=--record``). The flow
ran to GDS in 55 minutes, and the sign-off command had started when the machine was replaced.

.. list-table::
   :header-rows: 1

   * - stage
     - figures from the log
   * - floorplan
     - 52.7% expected, core 2,236 um, die 2,976 um
   * - clock tree
     - trunks of ``fr_clk`` 3 buffers over 1,230 um, ``scan_clk_a`` 3 over 1,244 um, ``scan_clk_b`` 4 over 1,378 um;
       62 far sinks, 467 leaves with buf_8
   * - global route
     - 0 overflow, 16.6% usage, 5,306,824 um of wire
   * - detailed route
     - 0 violations, 0 antenna violations
   * - ECO round 1
     - setup -1.303 ns, hold -0.191 ns, 140 misses; 107 long nets buffered; 244 cells changed, 479 nets routed again
   * - ECO round 2
     - +0.230 ns, -0.064 ns, 1 miss; 4 delay cells; 13 cells, 23 nets
   * - ECO round 3
     - +0.167 ns, -0.005 ns; 2 delay cells; 2 cells, 3 nets
   * - ECO round 4
     - +0.167 ns, 0.000 ns: met

Run 21
------

Run 20's synthesis-to-placement products, copied with stamps that matched, and the clock tree of commit 9d7a023,
which makes every branch buffer whose net spans over 400 um a buf_16 (61 buffers). The sign-off step began on the
worktree at commit ed910a1, which changed only the bench, the sign-off configuration, the pending list and the
README.

.. list-table::
   :header-rows: 1

   * - stage
     - figures from the log
   * - detailed route
     - 0 violations
   * - ECO round 1
     - setup -1.975 ns, hold -0.181 ns, 115 misses; 117 long nets buffered; 278 cells changed, 545 nets routed
       again
   * - ECO round 2
     - -0.012 ns, -0.014 ns, 3 misses; 2 delay cells; 13 cells, 25 nets
   * - ECO round 3
     - +0.076 ns, +0.001 ns: met

Clock slew
----------

Run 18's sign-off read 202.31 ps of clock slew at the typical corner on ``u_columns.pair_bit[1]``, behind a buf_8
at the end of a 1,020 um branch. A probe outside the repository (typical Liberty, the final database, func.sdc and
the flow's nominal SPEF) read 207.7 ps on that pin in run 20 and 99.9 ps in run 21, whose worst clock pin was
115.5 ps (``u_ingress.end_stage[1]``), with none over 150 ps. The probe was not committed and was lost with the
machine. On that reading the clocks row left the pending list. The sign-off clocks check of the next complete run
is what stands.

Not checked
-----------

- Sign-off of runs 19 to 21: none finished.
- The project's own checks on their final netlists.
