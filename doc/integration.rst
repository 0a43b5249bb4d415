Windowpane-RA integration notes
===============================

Windowpane-RA is delivered as one flat chip with its own pad ring. These notes cover what a test-head board
and its firmware need beyond the interface specification, and what the hand-off views contain.

Supplies
--------

- Core: six ``VDD`` and six ``VSS`` pads, three of each kind spread over every edge, at 1.2 V nominal. The
  slow corner for sign-off is 1.08 V and 125 C.
- I/O: two ``IOVDD`` and two ``IOVSS`` pads, one pair on the north edge and one on the east edge, beside the
  outputs that switch most.
- The static IR-drop budget of the chip is 2% per rail at 1.25 times the larger of the two workloads. A board
  or package that adds its own drop must take it from its own budget, because the drops add.

Clocks and reset
----------------

- ``fr_clk`` is the core clock and must run whenever the chip is expected to answer on SPI, since the register
  file is in the core domain.
- ``fr_rclk`` and ``res_clk`` are forwarded copies of the core clock. The test head captures ``fr_ready`` with
  ``fr_rclk`` and the result port with ``res_clk``.
- ``spi_sclk`` runs only inside SPI frames, in mode 0, at up to 25 MHz. It is asynchronous to ``fr_clk``.
- ``rst_n`` is asynchronous. Hold it low for at least two ``fr_clk`` cycles with the clock running. After it
  rises, the chip runs its clear pass of 1,024 cycles, and ``fr_ready`` starts toggling when the pass ends.

Bring-up sequence
-----------------

1. Apply supplies and ``fr_clk``, with ``test_mode``, ``scan_en``, ``scan_clk_a`` and ``scan_clk_b`` low.
2. Pulse ``rst_n`` low.
3. Read ``ID`` over SPI (``0x5752``) and poll the status byte until its ready bit is high.
4. Optionally run BIST: write 1 to ``CONTROL.bist_start``, poll ``STATUS`` until BIST running falls, then read
   ``BIST_RESULT``. A clear pass follows the run.
5. Send a region start, the fail records and a region end, and collect the result words until the verdict word.

Test modes
----------

Scan uses four chains whose clocks are staggered by a quarter of the 40 ns shift period, so that a quarter of
the flip-flops switch at each edge. Both scan clocks must rest low while ``scan_en`` changes, and ``rst_n`` must
stay high in shift and capture. The scan pins share ``spi_mosi``, ``spi_cs_n`` and ``spi_miso``, so the SPI
master must leave those pins to the tester while ``test_mode`` is high. In shift and capture ``fr_rclk`` carries
group 0's clock (``scan_clk_a``) and ``res_clk`` group 1's (``scan_clk_b`` in shift, ``scan_clk_a`` in
capture), and the tester must not sample them as data.

Outputs
-------

Every output is a 30 mA pad, timed into 5 pF. Its edge at the slow corner is about 1.9 ns, which the
constraints allow up to 2.0 ns.

Hand-off views
--------------

``make handoff`` builds these views from the routed database into build/handoff/:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the chip with seal ring and fill
   * - LEF
     - the die abstract with its pad openings
   * - Liberty
     - timing views at the slow, typical and fast corners, one OpenROAD session per corner
   * - netlist
     - the routed Verilog netlist, scan chains included
   * - SPEF
     - extracted parasitics at the same three corners, the slow one with 12% more capacitance and the fast one with 12% less
   * - SDC
     - the constraints of the four modes, as in constraints/

The state of every sign-off check and of the project's own checks is in the README's results table, and what
is still open stands in signoff/pending.
