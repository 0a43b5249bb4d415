Run 06: post-route ECO and the final sign-off
=============================================

The third trial of run 05 (build/flow_h, six threads) went on through the new ECO stage to GDS, and
``signoff run signoff/windowpane_ra.toml -D flow=build/flow_h -j 8 --record --out build/signoff/final`` ran on it.
The RTL is the frozen one (commit 3ef116b) and the flow is that of commit e877686.

ECO
---

The stage extracts the routed design with OpenRCX, makes slow and fast copies at 1.11 and 0.89 times the
resistance and capacitance, and repairs in all four modes on them. Before repair the flow's slow copy read::

    worst slack max -2.55
    worst slack min -0.03

and 30 pins over the slew limit, most of them long nets that the place stage's buffers drive. Two versions ran.

.. list-table::
   :header-rows: 1

   * - ECO
     - flow's own figure after repair
     - sign-off, func slow setup
     - sign-off hold
   * - setup margin 0.05 ns, new nets on wire-load models, buffering allowed
     - setup +0.048, hold +0.030; 186 cells changed, 403 nets routed again
     - -0.26 ns, 15 endpoints (timing-only sign-off, build/signoff/h_timing)
     - met in every mode
   * - setup margin 0.35 ns, new nets on placement estimates, sizing and pin swaps only
     - setup -0.309, hold +0.030; 299 cells changed, 683 nets routed again
     - -0.72 ns, 18 endpoints
     - -0.005 ns at one endpoint, fast corner

The second version moved the estimate closer to the truth but lost the one move that the worst net needed. With
buffering allowed, its setup repair stopped in an undo::

    [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

so buffering was taken out, and the net from ``_26694_`` (a ``nand2_2`` driving 323 fF at a 1.58 ns edge on the
way from the list stream's queue to the counter macros' enables) could only be resized. The database of the
second version is the final one, because it is what the committed flow builds.

Sign-off
--------

Passed: lock, design, bench (18 of 18), coverage, gatesim (24 of 24, the final netlist included), size, equiv,
rtl, structure, crossings (11 of 11), placement, macros, grid, antenna, power, ir, lvs (27 of 27), corners,
parasitics, sdc, constrained, exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - run 04 (rebuild)
     - run 06 (final)
   * - setup, func slow
     - -1.89 ns, 391 endpoints
     - -0.72 ns, 18 endpoints
   * - setup, shift slow
     - -4.81 ns, 486 endpoints
     - -0.54 ns, 6 endpoints
   * - hold, worst of all modes and corners
     - -7.10 ns (capture slow, ``scan_in[1]``)
     - -0.005 ns (one endpoint, fast corner)
   * - output setup
     - -0.21 ns ``fr_ready``; -4.28 ns ``res_clk`` in shift
     - -0.14 ns ``fr_ready``; -3.64 and -3.88 ns ``res_clk`` in shift and capture
   * - output hold
     - met
     - -0.024 ns ``res_valid``, fast corner
   * - electrical, slow corner
     - 76 pins over slew, 38 over capacitance
     - 13 over slew, 2 over capacitance, 1 over fanout
   * - clock slew over 150 ps
     - 4 pins
     - 4 pins
   * - test-mode port skew
     - 2.69 ns (shift), 3.57 ns (capture)
     - 1.48 ns (shift), 1.72 ns (capture)
   * - mutants
     - 25 of 30
     - 25 of 30

The test-mode misses at ``res_clk`` and ``fr_rclk`` are a constraint fault: test.sdc lists both ports among the
group outputs with 16 ns of output delay, though in shift and capture they carry their groups' clocks, so a
falling edge launches against the next rising edge. Generated clocks on both ports are the fix, and a change to
test.sdc reaches the flow from the repair after the tree on, so it waits for the next run.

Every item that fails stands in signoff/pending with its figure, cause and next step.

The run did not end. With two other sign-off runs on the machine, the kernel's OOM killer stopped its driver
(14.8 GB) during DRC, after every other check but goals and record had reported; no report.json was written.
Its GDS had also been streamed by an unfinished, uncommitted version of stream.py, so its DRC could not have
stood for the committed flow in any case. Two runs on the same database replace those parts:

- ``signoff run ... -D flow=build/flow_final --only drc,lvs --out build/signoff/final_gds`` on a GDS streamed
  again from build/flow_h's DEF by the committed stream.py (build/flow_final links the rest of build/flow_h);
- ``signoff run ... -D flow=build/flow_h --only bench,size,placement,power,slack,goals --record
  --out build/signoff/final_record``, which also writes the first rows of runs/signoff.csv.

DRC of the final GDS
--------------------

On the GDS from the committed stream.py (build/signoff/final_gds), LVS passed 27 of 27, and the kit's density
deck gave what run 04 gave::

    Activ      Density % = 32.73%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 32.67%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 24.26%  [Min = 35.00%,  Max = 60.00%]

with 54 windows of 800 um under 25% (M2Fil.h 34, M5Fil.h 10, M3Fil.h 5, M1Fil.h 3, M4Fil.h 2). Of the other
decks, the front-end deck, the well deck and five of the six extra-rule decks had reported no marker when these
figures were taken; the back-end deck and one extra-rule deck were still running, so their result on the final
GDS is not recorded here. On run 04 they counted nothing but density.

After this record, commit e9bb421 replaced the fill. On run 04's routed design it passed every density rule
(Metal2 38.48%, Activ 35.82%) with no counted DRC marker and LVS 27 of 27. The final design's GDS was not
streamed with it, so the figures above belong to the earlier fill.
