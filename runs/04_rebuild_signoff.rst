Run 04: full sign-off of the routed rebuild
==========================================

The rebuild of run 02 in the outline that 52% gives (core 2,236 um, die 2,976 um) was routed in build/flow by
the flow of commit 81e04fa, and ``signoff run signoff/windowpane_ra.toml -j 6 --out build/signoff/rebuild`` ran on
it to the end (about 85 minutes, most of it in DRC). Every class of violation was seen once.

Result
------

::

    SIGNOFF FAIL windowpane_ra (not signed off): 21 passed; failed: gatesim, drc, slack, record;
    open: mutants, routing, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, bench (18 of 18), coverage, size, equiv, rtl, structure, crossings (11 of 11), placement,
macros, grid, antenna, power (71.2 mW), ir, lvs (27 of 27), corners, parasitics, sdc, constrained, exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - 24 of 25; every bench run passes on the final netlist
     - the pending row for the final netlist was stale, and is removed
   * - drc
     - 3 of 11; only density rules fail: Activ 32.71%, Metal1 32.66%, Metal2 24.12% against 35%, and 56 windows
       of 800 um under 25% on Metal1 to Metal5
     - the tiled fill of stream.py is too sparse between routed wires and leaves the macros' layers bare
   * - slack
     - setup -1.89 ns func slow at the spare clock gate, -4.81 ns in shift; hold -0.58 ns func slow at
       ``pad_data[15]``, -6.54 ns shift slow and -7.10 ns capture slow from ``scan_in[1]``
     - below
   * - electrical
     - 76 pins over slew at the slow corner, 38 over capacitance
     - below
   * - clocks
     - 4 of 7,171 clock pins over 150 ps; test-mode port skew 1.50 to 3.57 ns against 1.2 ns
     - below
   * - routing
     - 68 nets above Metal5
     - the bond pads' TopMetal2 port pins (a tool item in signoff/pending)
   * - mutants
     - 25 of 30 (26 needed), 16 of 20 in control logic
     - survivors that change no port, listed in signoff/pending
   * - goals
     - ``bench_max_step_cycles`` 1,313 against 1,100
     - the refill step of design review finding S2
   * - record
     - no row in runs/signoff.csv
     - the first run with ``--record`` is still to come

Diagnosis
---------

The worst setup paths were short in logic and long in wire. The path to the spare clock gate crossed a
``buf_1`` driving 437 fF at a 2.74 ns edge, and the rank window's paths had an ``inv_1`` on 394 fF. A search of
the database for long nets found the cause in place.tcl, which moved every flip-flop on a pad's net to that pad:
``done_row[16]``, the scan successor of a result register, went from (1422, 1391) to (2589, 1176) um, six
statistics registers whose D pins share ``res_data``'s net went to the east edge, and the real result registers,
behind the buffers that timing-driven placement had added, stayed inside.

The test modes failed on their clocks. ``scan_clk_a`` and ``scan_clk_b`` ran from the south pads to the
multiplexers at the centre without a buffer, because the functional SDC holds them at 0 and the tree builder does
not see them::

     2  308.7691    1.5943    1.3811   32.3508 v u_core.u_clocks.u_test_1.u_cell/X (sg13g2_mux2_1)
     1  301.4519    2.0494    2.2620   34.6128 ^ u_core.u_clocks.u_inv_3/Y (sg13g2_inv_1)

That added about 4 ns to every test-mode clock and made the hold misses at the chain heads. No flow stage had
repaired hold in shift or capture at all, and ``u_root_spi`` stayed by the south pads, so the SPI registers
took ``scan_clk_a`` up to 3.6 ns before the core's registers. ``test_mode`` had no buffer either (1.996 ns at
its pad), and the output pads drive 5 pF at 1.85 ns against the 1.2 ns that their Liberty allows at 2.6 pF.

Fixes
-----

Commit 6b718da: pad registers found through buffers, the clock multiplexers, scan clock inverters and SPI root at
the centre with buffered scan clock trunks, one buffer on ``test_mode``, repair after the tree and at global
route in all four modes at both corners (scenes), electrical repair with margin after every legalization, an
input buffer at each synchronous input pad, the outputs held to a 2.0 ns edge, and a post-route ECO stage on
extracted wires. Runs 05 follow them.

Not checked here
----------------

The project's own checks ran on this database separately (runs/ir_and_hold.txt). Hand-off views were not
rebuilt.
