Run 26: insertion-delay trials
==============================

Runs 23 and 24 read a core clock insertion delay of 1.88 to 3.37 ns at the slow corner in sign-off's parasitics.
That is inside the specification's 3.5 ns but over the 3.2 ns that we plan for, so that closure changes cannot take
the last tenth of a nanosecond. This run tried six changes to the tree on one placement and kept none of them.

Every trial ran the tree stage on run 24's placed database (``4_place.odb`` of commit 88fbfb5, the same placement
as the release) with ``scripts/tree_trial.sh ... THREADS=4``, then scripts/layout_figures.tcl on placement
estimates at the slow and fast corners. The figures are estimates before routing. The routed tree of run 23 read
3.37 ns where its placement read 3.03 ns, so we aimed at about 2.8 ns here.

Where the delay goes
--------------------

On the estimates the latest registers are behind clock gates of scan group 0 (``stat_verdict``, ``stat_last_step``
and ``u_columns.g_max[1]``, up to 3.03 ns). The latest register without a gate reads 2.73 ns, also in group 0.
The other three groups end by 2.57 ns. The path to ``stat_verdict[14]`` runs through the pad (0.14 ns), three
trunk buffers (0.52 ns), the group root multiplexer (0.31 ns), six buffers of the group tree (1.51 ns), the gate
(0.22 ns) and the two levels of its gated tree (0.33 ns). The group tree first runs from the centre of the core to
a branch point 540 um north and 460 um east of it, and then 930 um south and 450 um east to the gate. Group 0's gates form a tree of
their own in the tree builder (its macro sinks), balanced separately from the registers.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core clock insertion, slow (ns)
     - fast (ns)
   * - baseline
     - the tree stage of commit 88fbfb5
     - 1.94 to 3.03
     - 0.98 to 1.70
   * - A
     - each group root drives two buffers before the tree is built, one for its clock gates and one for its
       registers
     - 1.38 to 4.34
     - 0.68 to 2.45
   * - B
     - after the tree is built, every clock gate of a group moves onto one buffer beside the group root, and the
       stage's fanout split and far-sink buffers build their tree; buffers left without loads are removed
     - 1.99 to 3.12
     - 1.01 to 1.81
   * - C
     - as B, with a tree that halves the gates by position down to groups of 8, a buffer at the middle of each
     - 1.99 to 3.35
     - 1.01 to 1.91
   * - D1
     - tree builder's macro clusters of 8 within 300 um, in place of 4 within 150 um
     - 1.94 to 3.29
     - 0.98 to 1.95
   * - D2
     - tree builder option ``-balance_levels``
     - 1.94 to 3.03
     - 0.98 to 1.70
   * - D3
     - tree builder option ``-no_insertion_delay``
     - 1.78 to 3.28
     - 0.91 to 1.86
   * - E
     - a stage after the tree moves each gate whose registers come after the group's latest ungated register
       onto an earlier branch of its own group within 600 um, through a buf_8 beside the gate
     - 1.94 to 3.35
     - 0.98 to 1.94
   * - F
     - the forwarded-clock output pads of groups 0 and 1 taken off their root nets while the tree is built, and
       put back before their pad buffers
     - 1.94 to 3.04
     - 0.98 to 1.76

What we learned:

- A. The tree builder builds no tree behind a buffer that we insert on a root net. The gates took the clock
  earlier (the gate of ``g_max[1]`` at 1.81 ns, against 2.30 ns), but the registers were left to the fanout split
  of the tree stage, which chained them through up to nine levels.
- B and C. A tree made only of fanout splits and far-sink buffers runs long nets from buffers placed at the middle
  of groups that span the die, and the latest gated registers came out no earlier.
- D. None of the tree builder's options moved the group 0 gates earlier.
- E. No branch of group 0 that takes the clock 0.2 ns before its late gates comes within 600 um of them, so only
  gates of groups 1 to 3 moved (23 of them), and the 16 buffers hung on one branch net slowed the registers behind
  it. The maximum rose to 3.35 ns.
- F. The pads on the root nets do not distort the group trees.

Result
------

The tree stays as in commit 88fbfb5, and the insertion delay of runs 23 and 24 (3.37 ns) stands, under the
specification's 3.5 ns and over the planned 3.2 ns. The cause is the topology of group 0's tree, whose branch points
follow its sink counts and not its geometry, together with the 0.55 ns of the gated trees. A tree of group 0 built
from the placement of its gates and its registers by the flow itself, or gates placed beside their group's early
branches, has not been tried.

Trials A, B, C, E and F ran from copies of flow/cts.tcl, and E from a trial stage after it, which are not committed.
D1 to D3 changed only the options of ``clock_tree_synthesis`` in such a copy. No trial was routed.
