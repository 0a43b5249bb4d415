Run 31: ECO 1 on release 1.1's database, first trials
=====================================================

The ECO of the specification's section ECO 1 was built stage by stage on the final database of release 1.1
(build/flow/6_final.odb, sha256 a5d02b54cc8e). A clean clone of commit 5649b49 with an empty build folder rebuilt
that database with ``make finish THREADS=8`` in this session, byte for byte the same as runs 28 and 30's rebuild of
it, so the ECO's start is the release 1.1 database that ``make`` gives. Its sign-off run (``signoff run
signoff/windowpane_ra.toml -j 4`` in that clone, without ``--record``, beside the trials, 111 minutes with DRC the
last check at 6,648 s) printed the release's verdict again, with the record check now among the passes::

    OPEN  goals        3 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN windowpane_ra (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The patched copy passes its own checks. ``signoff run signoff/windowpane_ra_eco1.toml --only lock,design,bench``
on it gives lock 1 of 1, design 14 of 14 and bench 18 of 18, with ``FIGURE whole_step_register`` 8,191 in
``full_list`` (case ``full_codeword_index``), 6,759 in ``review`` and 6,291 in ``workload``. Synthesis of the copy
gives 8,069 flip-flops, 27 more than release 1.1.

Netlist, placement and hookup
-----------------------------

``eco/cones.py`` walks the data inputs of the 27 new registers and of ``u_core.spi_read_data[12:0]`` back to
register outputs in the new netlist: 415 logic cells, 203 boundary nets, all on registers that the database holds
under the same names. It copies them in as ``eco1_*`` cells, rewires the 13 data inputs and removes 175 cells of
the old read multiplexer that nothing else reads.

.. list-table::
   :header-rows: 1

   * - trial
     - placement and hookup
     - result of the route stage
   * - 1
     - cells at the mean of all their pins; each flip-flop on the leaf of its nearest old group 2 register with
       room; incremental global route
     - stopped by hand after 45 iterations at 54 to 62 shorts on Metal5: the incremental global router gave the
       713 changed nets no guides (``getGuides`` empty before and after ``-end_incremental``), since they changed
       before it started
   * - 2
     - the same, with a global route of the whole design
     - time-out at iteration 64 with 53 violations. A probe run written every four iterations showed 129 shorts
       at iteration 4, on Metal4 over the column list macro, between its supply pins and seven clock leaves and
       ``u_core.stat_last_step[6]``: the leaves chosen by their nearest old register lay north of the macro, 380 um
       from the new flip-flops, and one read multiplexer cell sat in the channel north of it
   * - 3
     - each logic cell at the mean of its loads, so that a cone grows from its register back; the flip-flops on
       five new leaf buffers (the group 2 leaves south of the macro have 17 free sinks for 27 flip-flops), each
       buffer on the nearest leaf with room and no macro between
     - 12 shorts left after 64 iterations, on Metal5 between the supply straps over the row counter and row list
       macros and two long nets that gained loads, ``u_core.ev_start`` and ``u_core.u_table.u_bank1.bist_fail``
   * - 4
     - as trial 3, with fill taken out and put back under its old names where it returns to the same place
       (``make eco1`` at commit 6ab1bd1)
     - stopped at iteration 60 with the same 12 shorts, to try trial 5
   * - 5
     - as trial 4, with no Metal2 or Metal4 capacity over the macros in the global route, and a second detailed
       route after the nets of the leftover shorts lose their wires
     - the first detailed route left the same 12 shorts on the same two nets (4_route_drc_first.rpt); the second,
       with those two nets routed from nothing, was at 28 violations in its 60th iteration when this record was
       written
   * - 6
     - as trial 5, but the 79 nets that only gained pins keep their wires, a copy of the route stage by hand
     - the first detailed route left 4 shorts, all on ``u_core.u_table.u_bank1.bist_fail``, which lost a pin and
       gained one; ``u_core.ev_start`` routed clean by adding its new branch to its old wires

The 12 shorts are 0.2 um wide Metal5 segments that run across the 3 um horizontal supply straps of the row
counter macro's grid (x 1,752 to 1,862 um, y 1,141 to 1,254 um) and the row list macro's grid (x 2,236 um), all on
``u_core.ev_start`` (9) and ``u_core.u_table.u_bank1.bist_fail`` (3). Metal5 is the horizontal layer, so these are
wrong-way jogs. ``u_core.ev_start`` gained the loads of the new register's clear, and the bank 1 fail flag lost
its old read multiplexer load and gained a new one, so both long nets are routed again from one end of the core to
the other. Trial 6 shows the way: a net that only gains pins keeps its wires and gets a new branch. The route stage is to
take that from eco/changed_nets.py, and the bank 1 fail flag, whose old read multiplexer load is removed, is to
keep its wires less the branch to the removed cell.

Trial 3's new cells lie in a window of 291 by 196 um south of the column list macro. The chain check on its hookup
database passes: chains of 2,068, 1,954, 2,050 and 1,997 of 8,069 flip-flops (25.6%, 24.2%, 25.4%, 24.7%), each in
its own group, 0 scan inputs open.

What was not run
----------------

The timing rounds, fill, extraction and GDS of the ECO, its sign-off run, and the own checks on an ECO database
(layout checks, IR drop, scan flush, BIST and four-state runs on its netlist) have not run yet, so the setup margin
of the ECO (target +0.100 ns) has no figure. The frozen table in signoff/windowpane_ra_eco1.frozen.toml was
written from trial 4's hookup database (the same netlist and placement as trial 5's) and must be written again
from the final one. ``make signoff`` of both
levels from a clean checkout has not run.
