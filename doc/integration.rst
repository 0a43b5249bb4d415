Windowpane-RA integration notes
===============================

Windowpane-RA is one flat chip with its own ring of 84 pads on a die of 2,976 um square. The test head reaches
it through the fail-record port on the west and north edges, the result port on the east edge, and the SPI and
test pins on the south edge. The position of every pad and its use in each mode are in the Windowpane-RA pinout,
and the timing at the pins is in the Windowpane-RA interface specification, section Timing at the pins. These
notes give what a test-head board and its firmware need beyond those two documents.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pads (numbers of the pinout)
     - nominal
     - sign-off corners
   * - ``VDD``, core
     - 6, 17, 33, 50, 62, 76
     - 1.2 V
     - 1.08 V at 125 C, 1.20 V at 25 C, 1.32 V at -40 C
   * - ``VSS``, core
     - 11, 27, 39, 56, 71, 80
     - 0 V
     -
   * - ``IOVDD``, pad ring
     - 41, 58
     - 3.3 V
     - 3.0 V, 3.3 V and 3.6 V with the core corners above
   * - ``IOVSS``, pad ring
     - 42, 57
     - 0 V
     -

Every edge has three core supply pads, and the core ring on TopMetal1 and TopMetal2 is fed from all twelve. The two
pad supply pairs sit on the north and east edges, beside the outputs of the fail-record and result ports.

- The chip's static IR-drop limit is 2% per rail at 1.25 times the larger workload. On the final database of
  release 1.4 (run 37, ``make ir-drop``) the recount sweep gives 0.39% on ``VDD`` and 0.38% on ``VSS``, and scan
  shift 0.18% and 0.20%, each rail fed from its six core pads.
- The drop of the package and the board adds to the chip's own, so the board must budget it on its side.
- BIST runs all ten macros at once and draws 71.0 mW at the slow corner, against 38.5 mW for the
  recount sweep (release 1.4, run 37). Its drop on the chip is 0.46% on ``VDD`` and 0.47% on ``VSS`` at 1.25 times, a figure
  for sizing the test head's supply and not a limit.

Bring-up and reset
------------------

1. Ramp ``VDD`` and ``IOVDD`` with ``rst_n``, ``test_mode``, ``scan_en``, both scan clocks, ``scan_in`` and
   ``spi_sclk`` low and ``spi_cs_n`` high.
2. Start ``fr_clk``. Hold ``rst_n`` low for at least two ``fr_clk`` cycles with the clock running, then raise
   it. The release reaches the core through a synchronizer, so ``rst_n`` may rise at any time.
3. The core runs its clear pass of 1,024 cycles, and ``fr_ready`` starts to toggle when it ends. The SPI frame
   logic leaves reset at the first fall of ``spi_cs_n`` with ``spi_sclk`` low. A test head that pulses ``rst_n``
   inside a frame, on a time-out for example, loses the rest of that frame. The next frame is taken after the
   gap that the interface specification gives in section Colliding requests.
4. Read ``ID`` over SPI (``0x5752``) and poll the status byte until its ready bit is high.
5. To run BIST, write 1 to ``CONTROL.bist_start``, poll ``STATUS`` until BIST running falls, and read
   ``BIST_RESULT``. A clear pass follows every run.
6. Send a region start, the fail records and a region end, and take result words until the verdict word. The
   clear pass follows, and ``fr_ready`` toggles again when the chip can take the next region.

``fr_clk`` must run whenever the chip is expected to answer on SPI, because the register file is in the core
domain. A soft reset (``CONTROL.soft_reset``) resets the core domain alone and is followed by a clear pass. The
Windowpane-RA specification, section Resets, gives what each reset leaves untouched.

Test modes
----------

Scan test starts with both scan clocks low, ``rst_n`` high and ``fr_clk`` stopped or running, since the group
roots deselect it. ``test_mode`` rises first, then ``scan_en`` selects shift or capture. Both scan clocks must
rest low while ``scan_en`` changes, and ``rst_n`` must stay high in shift and capture. The SPI master must leave
``spi_mosi``, ``spi_cs_n`` and ``spi_miso`` to the tester while ``test_mode`` is high. After scan the flip-flops
hold test data, so the tester lowers ``test_mode`` with the scan clocks low and then pulses ``rst_n``.

While ``test_mode`` is high, the read data register of every SRAM macro takes zeros, so a capture response never
depends on the macros' contents and an ATPG tool can treat the macros as black boxes. The macros are still
clocked in shift and capture, where shifted enables can write to them, so their contents are not kept across
scan test.

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks at the pins
     - flip-flops
     - ``fr_rclk`` carries
     - ``res_clk`` carries
   * - ``func``
     - ``fr_clk`` (``core_clk``) at 100 MHz, ``spi_sclk`` (``spi_clk``) up to 25 MHz, asynchronous to it
     - the four scan groups on ``core_clk``, the SPI domain on ``spi_clk``
     - ``core_clk``
     - ``core_clk``
   * - ``bist``
     - as in ``func``
     - as in ``func``
     - ``core_clk``
     - ``core_clk``
   * - ``shift``
     - ``scan_clk_a`` and ``scan_clk_b`` at 25 MHz, ``scan_clk_b`` 10 ns later
     - groups 0 to 3 on ``scan_clk_a``, ``scan_clk_b`` and their inversions (edges at 0, 10, 20 and 30 ns), the
       SPI domain with group 0
     - ``scan_clk_a``, group 0
     - ``scan_clk_b``, group 1
   * - ``capture``
     - ``scan_clk_a``, with ``scan_clk_b`` held low
     - groups 0 and 1 and the SPI domain on the rising edge of ``scan_clk_a``, groups 2 and 3 on its falling
       edge
     - ``scan_clk_a``, group 0
     - ``scan_clk_a``, group 1

The forwarded clocks leave from the roots of the groups that launch their ports, so in every mode ``fr_ready`` is
timed against ``fr_rclk`` and the result port against ``res_clk``. In shift and capture test.sdc defines both pins
as generated clocks of the scan clock that each carries, and the tester must treat them as clocks, never sample
them as data. Sign-off of run 30 times them so in shift and capture, with every port's setup and hold met at
both corners.

Each scan group holds a quarter of the flip-flops, 24% to 26% by the specification. The chains of release 1.4 hold
2,061, 1,992, 2,054 and 1,997 of its 8,104 flip-flops (run 37), so a pattern takes 2,061 shift cycles, and at each
of the four shift edges a quarter of the flip-flops switch. Release 1.3 is a new layout, so a tester's scan
patterns of releases 1.1 and 1.2 do not fit it.

Board assumptions
-----------------

The constraints describe the test head as follows. A board that differs must be timed again.

.. list-table::
   :header-rows: 1

   * - assumption
     - value
     - constraint file
   * - load on every output pad
     - 5 pF
     - board.sdc
   * - edge at every input pad
     - 0.5 ns
     - board.sdc
   * - edge of an output pad into its load
     - at most 2.0 ns
     - board.sdc
   * - fail-record port, the FPGA and cable in each direction
     - 6.5 ns of the 10 ns period, with 0 ns as the shortest delay
     - mission.sdc
   * - result port, the FPGA and cable
     - 4.5 ns of the 10 ns period, with 0 ns as the shortest delay
     - mission.sdc
   * - SPI pins
     - 16 ns either way against ``spi_sclk``
     - mission.sdc
   * - every pin in shift and capture
     - 16 ns either way against its group's clock
     - test.sdc
   * - ``rst_n``
     - asynchronous, reaching every reset pin within one core period
     - mission.sdc

The output pads are 30 mA cells. The 5 pF lies above the 2.6 pF that their Liberty allows, but inside their
delay tables, so sign-off holds their outside pins to the tables' range and the SDC holds the edge to 2.0 ns.

Constraints by mode
-------------------

A tool reads one file per mode, which sources the shared files. mission.sdc and test.sdc are never read alone,
because they take the mode's settings from the file that sources them.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - sources
     - held by case analysis
   * - ``func``
     - func.sdc
     - mission.sdc, board.sdc
     - ``test_mode`` 0, ``scan_en`` 0, the macros' ``A_BIST_EN`` 0, scan clocks and scan inputs 0
   * - ``bist``
     - bist.sdc
     - mission.sdc, board.sdc
     - as ``func``, with ``A_BIST_EN`` 1
   * - ``shift``
     - shift.sdc
     - test.sdc, board.sdc
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1
   * - ``capture``
     - capture.sdc
     - test.sdc, board.sdc
     - ``test_mode`` 1, ``scan_en`` 0, ``rst_n`` 1, ``scan_clk_b`` 0

board.sdc also holds the 5% on-chip variation and the clock uncertainty of the specification.

Hand-off views
--------------

``make handoff`` writes the views from the final database into build/handoff/. They are rebuilt from the
repository and never committed.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the chip with seal ring and fill, as streamed by the flow
   * - LEF
     - the die abstract, 2,976 um square, with every bond pad as a pin on TopMetal2
   * - Liberty
     - timing models of the functional mode at the slow, typical and fast corners, one OpenROAD session a corner
   * - netlist
     - the routed Verilog netlist with its scan chains, without physical-only cells (fill, pad fillers, corners
       and bond pads)
   * - SPEF
     - parasitics of the routed design at the same three corners
   * - SDC
     - the files of all four modes with those they source, and the functional constraints as OpenROAD read them

Each corner's Liberty and SPEF come from one session that loads that corner's libraries alone, because with
several corners loaded write_timing_model gives every view the slow clock-to-output. The SPEF is extracted there as
sign-off extracts, with the kit's OpenRCX rules and the resistance of each via cut, and its capacitance is scaled
to 1.12 times nominal at the slow corner and 0.88 times at the fast one, with resistance left nominal.

``make handoff`` wrote every view above from the final database of release 1.4 (run 37, sha256 a5025fe13dbd,
build/handoff). The die and the pads and their order are those of releases 1.1 and 1.2, since the floorplan
script places them from the die edge (doc/pinout.rst differs from release 1.2's only in its first line). The core
of releases 1.3 and 1.4 is 2,256 um square, 10 um larger on each side than release 1.2's, so the core supply ring
lies 10 um nearer the pad cells. In release 1.4 the ring's two TopMetal2 wires on the north and south edges keep
5 um apart, the kit's rule TM2.bR, where release 1.3 had 4 um, so there its outer wire lies 1 um nearer still.

Open items
----------

Release 1.4 is not signed off. The sign-off command gives ``SIGNOFF OPEN windowpane_ra (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record`` (run 37), with the step goal's miss on
the pending list, and the README's table of targets and results is the record. These items of the specification
stay open, the first two in signoff/pending with their causes:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - allocation step that includes a list rebuild
     - at most 7,978 cycles by the specification's derivation (section Step time), against 1,100; the longest measured in runs 34, 35 and 37 is 6,759
   * - ranking width
     - one list entry a cycle, where the specification's sizing plans 32
   * - mutants caught by the design's own bench
     - 26 of 30 with the extra bench in runs 35 and 37, where the check needs 26, and 80.0% by the design's own bench alone, under the 85% of a release

A list rebuild lengthens the analysis of a region with more than 256 rows or columns of multi-fail counts, which
the test head must allow for in its time-out: a step takes at most 363 cycles (row) or 1,089 cycles (column)
without a rebuild and at most 7,978 cycles with one. The ranking width departs from the specification's sizing,
while every step without a rebuild stays within 1,100 cycles. The mutant score is a measure of the testbench.
