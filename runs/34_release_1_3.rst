Run 34: release 1.3, a new layout with ECO 1 in the sources and four repairs
===========================================================================

Release 1.2 was release 1.1's database with ECO 1 on it. Four faults found in release 1.2 needed the RTL and the
constraints changed in three units, so release 1.3 is a new layout from synthesis, not a second ECO:

- a chip reset inside an SPI frame let the rest of the frame act as a new frame (wp_reset_ctrl: ``frame_armed``);
- the list build's first pass spent a cycle on every line with a multi-fail count, also on lines that the list
  then dropped (wp_list_build: its own list counts, and a drop push that keeps the incomplete flag);
- the four status-byte bits crossed to the SPI clock one by one (wp_spi, wp_regs: one snapshot a frame, loaded at
  a status request toggle);
- ``spi_mosi`` and ``spi_cs_n`` were timed from the rising edge of ``spi_sclk``, where mode 0 launches them at the
  falling edge (constraints/mission.sdc: ``-clock_fall``).

ECO 1's patches were applied to rtl/, tb/, model/ and tests/ first (commit 1c752aa), so the sources now hold release
1.2's function. eco/ and signoff/windowpane_ra_eco1*.toml stay in the tree and run at commit 25fbb1a.

Tests before and after
----------------------

Each repair has a test that failed on the RTL of commit 1c752aa and passes on commit 8c044d1 (the bench built
with split output, as the Makefile now builds it).

.. list-table::
   :header-rows: 1

   * - repair
     - test
     - before
     - after
   * - reset inside a frame
     - bench ``reset_in_frame`` (in the run ``reset_spi,reset_in_frame``)
     - ``register 0e after a chip reset at bit 1 of a frame that went on reads a5e0, expected 0000``; ``spi_miso high at bit 14`` in the read variant
     - BENCH PASS, 24 cases (reset at bits 1 to 4, pulses of 25, 30 and 35 ns, SPI clock 12.5 to 25 MHz)
   * - list build first pass
     - bench ``rebuild_bound`` (in the run ``full_list,rebuild_bound``)
     - step 17 takes 8,979 cycles whole, 1,070 in its cycle field, rebuild 7,909, over the derived 6,888
     - rebuild 6,695 cycles, step 7,765, in all three regions (600, 1,875 and 2,488 light rows)
   * - status byte
     - ``make status-crossing`` (status_coherent with tb/wp_sync_jitter.sv, six seeds)
     - ``STATUS CROSSING FAIL`` on all six seeds, for example byte ``8a`` (idle) in a frame where the core held 1010 then 0000
     - ``STATUS CROSSING PASS``
   * - SPI inputs
     - ``make spi-inputs`` (``make spi-inputs-bad`` on the old constraints)
     - on a global placement of this RTL: ``spi_mosi func slow hold: launched at the rise edge, slack -1.482 ns, MISS``
     - on the final database: launched at the fall edge, setup +0.985 ns slow (spi_mosi), hold +20.253 ns fast

The derivation of section Step time first gave 3,265 + 6 + 3,137 + 283 = 6,691 cycles for the rebuild of this
region, and the mended chip took 6,695. The sum had left out five cycles of state overhead (two at the start of
the first pass and three around the second). The section now derives 6,439 cycles plus one for each push after
the first of its word, its end cycles and one for each second-pass word with four listed rows, which gives 6,695
for the region, and at most 6,888 in general, since must-repair lines that displace others from a full list can
push 512 lines. The bench holds the rebuild to 6,888 and the step to 7,978.

The first sign-off run (03:12) failed the crossings check, 13 of 14: the rst_n entry named ``u_core.u_spi.*``,
whose reset pins now come through ``frame_armed``. The entry was cut to the request registers (commit 9323154),
``signoff run --only crossings`` then passed 14 of 14, and make signoff was started again at 03:20.

Flow
----

``make finish THREADS=8`` in the working checkout, build folder empty but for synthesis to the power grid, which
were kept from a start at 00:38 that was stopped when the SPI comments in constraints/mission.sdc changed. Global
placement started at 00:58 and the GDS was written at 03:07: tree and repairs 16 minutes, global route 25,
detailed route 26, four ECO rounds 45, fill, extraction and GDS 11. Synthesis gave 32,163 logic cells and 8,104
flip-flops (release 1.2: 31,867 and 8,069).

.. list-table:: Setup and hold in the flow, slow corner setup and fast corner hold, ns
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - global route, before repair
     - -4.20
     - -0.49
   * - global route, after repair and antenna repair
     - -0.18
     - -0.24
   * - ECO round 1, on the extraction of the detailed route
     - -1.710
     - -0.272
   * - round 2
     - -0.124
     - -0.006
   * - round 3
     - -0.073
     - +0.001
   * - round 4: met on the extraction, nothing repaired
     - +0.028
     - +0.001

Global route ended with no overflow (Metal2 29.3%, Metal3 27.2%), and the detailed route with no violation.
A trial of the same flow on commit 1c752aa's RTL with the new constraints (build/trial, the same evening) had met
in its third round (+0.130 ns setup, +0.001 ns hold), which showed that the folded RTL closes without the ECO's
own timing rounds.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 9323154 whose build/ links to the
folder that ``make finish`` had built. Every stage's stamp matched the committed sources, so no stage ran again
(the GDS kept its 03:07 time). This is not a rebuild from an empty folder, which was not run for release 1.3.

The command's lines (notes cut to the ones that bear on the verdict)::

    signoff 1.6d: windowpane_ra (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  placement    3 of 3 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  antenna      1 of 1 items passed, 307 s
    PASS  crossings    14 of 14 items passed, 307 s
            note: listed with a reason, and not verified: other/u_core.spi_read_data, other/u_core.spi_status, other/spi_cs_n, other/u_core.u_resets.frame_armed, other/rst_n
    PASS  parasitics   3 of 3 items passed, 409 s
    PASS  electrical   37 of 37 items passed, 412 s
    PASS  slack        72 of 72 items passed, 432 s
    PASS  corners      18 of 18 items passed, 437 s
    PASS  grid         11 of 11 items passed, 1197 s
    PASS  bench        18 of 18 items passed, 1326 s
    PASS  routing      4 of 4 items passed, 2227 s
    PASS  exceptions   3 of 3 items passed, 2473 s
    PASS  clocks       29 of 29 items passed, 2475 s
    PASS  constrained  33 of 33 items passed, 2476 s
    PASS  sdc          41 of 41 items passed, 2482 s
    PASS  coverage     3 of 3 items passed, 2905 s
    PASS  power        4 of 4 items passed, 2942 s
    PASS  macros       19 of 19 items passed, 3053 s
    PASS  ir           2 of 2 items passed, 3381 s
    PASS  gatesim      24 of 24 items passed, 3425 s
    PASS  rtl          6 of 6 items passed, 3651 s
    PASS  lvs          27 of 27 items passed, 4561 s
    FAIL  mutants      1 of 2 items passed, 4667 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 8895 s
            note: not counted: 1016 markers inside black boxes, where a bond pad meets its I/O cell
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_max_step_cycles: 6759 (at most 1100) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL windowpane_ra (not signed off): 27 passed; failed: mutants; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Worst slack from the check's reports, ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - func, bist
     - +0.0279 (u_seq.state[8] to u_counters.upd_hold)
     - +0.0642
     - +0.0005
   * - shift
     - +0.1737
     - +0.0642
     - +0.0005
   * - capture
     - +9.1721
     - +0.0642
     - +0.0005

Mutant survivors of the draw of 30: 2 (a tag bit of the list build's second pass, wp_list_build line 452), 3 (the
clearing term of the status byte's ready bit), 7 (a recount slice's active bit held at 1), 17 (a queue load of
wp_list_stream) and 25 (the reset synchronizer's second stage, u_core.u_resets.u_sync.u_stage1, on an inverted
clock). 3, 7 and 17 are survivors that the README's Verification section traces from run 30's draw (17 there as 16). 25 moves
the release of the core domain half a cycle, so the first fr_ready slot after a chip reset comes one edge early,
inside the bench's old window of 1,024 to 1,088 cycles. Commit e786f49 holds that slot to the 1,032nd edge that the
specification now gives, and the twelve bench runs pass with it; ``signoff run --only mutants -j 6 --out build/signoff/mutants34`` on that commit
then read::

    PASS  mutants      2 of 2 items passed, 1009 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

with survivors 2, 3, 7 and 17 in the draw of 30 and 104 and 110 in the control draw, the same draw as before.

Own checks
----------

From make signoff (in the clone) unless marked:

- ``make layout-checks``: insertion delay 1.81 to 3.08 ns slow and 0.79 to 1.56 ns fast; 2,190 hold buffers,
  35,544 um2, 3.86%; port skew 0.291 ns slow, 0.161 ns fast (46 port registers); 0 of 45,256 signal nets above
  Metal5; **utilization 53.17% FAIL** (target 52% within one point).
- ``make spi-inputs``: SPI INPUTS PASS in func and bist at both corners; setup +0.985 ns (spi_mosi) and +2.324 ns
  (spi_cs_n) at the slow corner, hold +20.253 ns at the fast corner.
- ``make step-time``: STEP TIME FAIL, on full_list step 13 (6,300 cycles), refill_full_lists step 18 (6,759) and
  workload step 20 (6,291); rows_packed_late 1,070.
- ``make status-crossing``: STATUS CROSSING PASS, six seeds, about 2,823 polls each with 8 to 10 frames across each
  region end, verdict and BIST end.
- ``make ir-drop``: the clone's netlist workload bench compiled for over an hour at -Os (the bench's main block
  grew with this release's tests) and was stopped at 04:51. The same target ran in the working checkout with
  split output and no optimization (scripts/ir_workload.py as in commit e786f49): IR DROP PASS, recount 0.39% on
  both rails at 1.25 times, shift 0.31% and 0.25%, BIST 0.45% as a figure; hold met in every mode (+0.001 ns fast).
  runs/ir_and_hold.txt was not rewritten and is still release 1.2's.
- ``make scan-flush``, ``make bist-netlist``, ``make xcheck`` (working checkout, build/netlist34b, the same final
  database): SCAN FLUSH PASS, 8,104 flops on chains of 2,061, 1,992, 2,054 and 1,997; BIST NETLIST PASS, only
  macro 6 fails with its fault; XCHECK PASS, no control output unknown in 3,261 checks.
- ``make ingress-latency`` (working checkout): 6 to 6 edges over 721 writes, LATENCY PASS.

Not run or open
---------------

- Utilization 53.17%, a new miss of this layout (signoff/pending).
- The mutants check failed in run 34 itself (25 of 30); it passes on the bench of e786f49 in a run of its own, and
  ``signoff run --only bench,coverage,gatesim`` on that commit passes (bench 18 of 18, coverage 3 of 3 with 99.5% of
  lines and 99.2% of branches, gatesim 24 of 24), as does ``make status-crossing`` with its ``+sync_jitter`` window
  (six seeds). No full sign-off run was made on that bench.
- ``make signoff`` from an empty build folder; ``signoff run --release``; the ``-bad`` targets of the own checks
  on this database other than ``make spi-inputs-bad``.
- Survivor 104 of the control draw, in the list build's own must-repair count, has no test: it needs a first pass
  with more than 64 must-repair rows.
