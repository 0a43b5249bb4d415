Windowpane-RA interface specification
=====================================

This note gives what is seen at the pins and in the SPI registers of Windowpane-RA, fully enough to verify
the chip from outside. Data formats and the analysis are in the Windowpane-RA specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - edge
     - function
   * - ``fr_clk``
     - in
     - west
     - core clock, 100 MHz, forwarded by the test head with the fail records
   * - ``fr_valid``
     - in
     - west
     - a record is offered
   * - ``fr_data[31:0]``
     - in
     - west [15:0], north [31:16]
     - record
   * - ``fr_ready``
     - out
     - north
     - the chip takes a record at the next rising edge of ``fr_clk`` if ``fr_valid`` is high
   * - ``fr_rclk``
     - out
     - north
     - ``fr_clk`` returned with ``fr_ready``; in shift and capture the clock of scan group 0
   * - ``res_clk``
     - out
     - east
     - ``fr_clk`` forwarded with the result port; in shift and capture the clock of scan group 1
   * - ``res_valid``
     - out
     - east
     - a result word is sent
   * - ``res_data[15:0]``
     - out
     - east
     - result word, zero while ``res_valid`` is low
   * - ``spi_sclk``
     - in
     - south
     - SPI clock, mode 0, up to 25 MHz
   * - ``spi_cs_n``
     - in
     - south
     - SPI chip select, active low; scan input of chain 1 in test mode
   * - ``spi_mosi``
     - in
     - south
     - SPI data in; scan input of chain 0 in test mode
   * - ``spi_miso``
     - out
     - south
     - SPI data out, low outside read frames; scan output of chain 0 in test mode
   * - ``rst_n``
     - in
     - south
     - chip reset, active low, asynchronous
   * - ``test_mode``
     - in
     - south
     - scan test mode
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``scan_clk_a``, ``scan_clk_b``
     - in
     - south
     - scan clocks, 25 MHz, ``scan_clk_b`` a quarter period after ``scan_clk_a``
   * - ``scan_in[1:0]``
     - in
     - south
     - scan inputs of chains 2 and 3
   * - ``scan_out[2:0]``
     - out
     - south
     - scan outputs of chains 1 to 3, low outside test mode

Timing at the pins
~~~~~~~~~~~~~~~~~~

All delays are external delays against the clock at the pin, with a minimum of 0 ns.

- Fail-record port: ``fr_valid`` and ``fr_data`` change from 0 ns to 6.5 ns after the rising edge of ``fr_clk``
  at the pin. The test head needs ``fr_ready`` 6.5 ns before the next rising edge of ``fr_rclk``, so the chip
  drives it within 3.5 ns of the edge.
- Result port: the test head needs ``res_valid`` and ``res_data`` 4.5 ns before the next rising edge of
  ``res_clk``, so the chip drives them within 5.5 ns of the edge.
- SPI and test pins: 16 ns either way against their clock. ``spi_miso`` is launched on the rising edge of
  ``spi_sclk`` before the one at which the master samples it.
- In shift and capture every pin has 16 ns either way.

Fail-record port
----------------

A record is transferred at a rising edge of ``fr_clk`` at which ``fr_valid`` and ``fr_ready`` are both high.
``fr_ready`` is high in every second cycle while the chip takes records, and low otherwise, except for one slot
after a ``bist_start`` that meets a region start (section Colliding requests). The test head
keeps a record and ``fr_valid`` until it has been transferred. The record format is in the specification,
section Ingress.

The chip takes records in two states:

- **idle**: waiting for a region start;
- **region open**: after an accepted region start, until the region end.

In every other state (reset, clear, analysis, verdict, BIST) ``fr_ready`` is low.

Result port
-----------

Each result word is sent for one cycle with ``res_valid`` high and is not repeated. The test head must take
every word; the port has no ready. The words are spare, step end and verdict words, as given in the
specification, section Result words.

SPI port
--------

SPI uses mode 0: the master drives ``spi_mosi`` while ``spi_sclk`` is low and the chip samples it on the
rising edge. Bits are sent most significant first. A frame starts when ``spi_cs_n`` falls with ``spi_sclk``
low and ends when ``spi_cs_n`` rises.

.. list-table:: Frames
   :header-rows: 1

   * - frame
     - bits 1 to 8, from the master
     - bits 9 to 16
     - bits 17 to 24
     - bits 25 to 32
   * - write
     - ``1``, address[6:0]
     - data[15:8], from the master
     - data[7:0], from the master
     - not used
   * - read
     - ``0``, address[6:0]
     - status byte, from the chip
     - data[15:8], from the chip
     - data[7:0], from the chip

A write takes effect when its 24th bit has been sampled. A frame that ends before its 24th bit writes nothing.
Bits after the 24th of a write frame and after the 32nd of a read frame are ignored, and ``spi_miso`` is low
for them. ``spi_miso`` is low in bits 1 to 8 of a read frame. For a read, the chip drives the bit that the master samples at rising edge *k* from rising edge
*k*-1.

.. list-table:: Status byte
   :header-rows: 1

   * - bit
     - meaning
   * - 7
     - ready: the core domain is out of reset and not clearing
   * - 6
     - region open
   * - 5
     - analysis running
   * - 4
     - BIST running
   * - 3:0
     - ``1010``

The status byte shows the state that the core held in one cycle between the second and the eighth rising edge
of the frame. Its four bits are taken together, so a byte never mixes the states before and after a change.

The read data is the register's value a few cycles after bit 8. While the core domain is in reset the data is
zero.

Registers
---------

Addresses are 7 bits and registers are 16 bits. Unlisted addresses read as zero and ignore writes. Counters
saturate at 65,535 and are cleared when a region start is accepted. After a chip reset or a soft reset every
register reads zero, but ID and STATUS. A BIST run changes no register but STATUS and BIST_RESULT.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - read
     - ``0x5752``
   * - 0x01
     - ``STATUS``
     - read
     - [0] idle, [1] region open, [2] analysis running, [3] clearing, [4] BIST running, [5] verdict valid, cleared when a region start is accepted, [7:6] last verdict code, kept until the next verdict or a reset, [15:8] zero. At a verdict, [5] and [7:6] change one cycle after [2] falls and [3] rises
   * - 0x02
     - ``CONTROL``
     - write
     - [0] ``soft_reset``: writing 1 resets the core domain; [1] ``bist_start``: writing 1 starts a BIST run if the chip is idle; reads zero. Written together, soft_reset acts and bist_start is ignored
   * - 0x03
     - ``BIST_FAULT``
     - read, write
     - [3:0] macro number, [4] enable fault injection, [15:5] read zero
   * - 0x04
     - ``BIST_RESULT``
     - read
     - [9:0] fail flag per macro of the last run, [15] a run has ended since the last reset. During a run, [9:0] hold the fails found so far in it, and [15] keeps its value until the run ends
   * - 0x05
     - ``VERDICT``
     - read
     - the last verdict word, as sent on the result port, kept until the next verdict or a reset
   * - 0x06
     - ``SPARES``
     - read
     - [12:8] spare rows used, [4:0] spare columns used, in the current or last region
   * - 0x07
     - ``RECORDS``
     - read
     - fail records accepted in the region, repeats and records dropped by a full set included
   * - 0x08
     - ``BAD_RECORDS``
     - read
     - bad records since the last region start
   * - 0x09
     - ``OVERFLOWS``
     - read
     - fail records dropped because their set was full
   * - 0x0A
     - ``REPEATS``
     - read
     - fail records dropped as repeats
   * - 0x0B
     - ``STEPS``
     - read
     - step-end words sent in the region
   * - 0x0C
     - ``LAST_STEP``
     - read
     - the cycle field of the last step-end word
   * - 0x0D
     - ``MAX_STEP``
     - read
     - the largest cycle field of the region's step-end words with neither bit 13 nor bit 11 set
   * - 0x0E
     - ``SCRATCH``
     - read, write
     - free for the test head
   * - 0x0F
     - ``WHOLE_STEP``
     - read
     - [12:0] the longest step of the current or last region measured whole, list rebuild and held cycles included, saturating at 8,191; [15:13] zero. Release 1.1 and earlier read zero here

A whole step runs from the cycle after the previous step-end word, or from the first pick of the region for its
first step, to the cycle of its own step-end word, both included. A list rebuild after which no spare is
committed ends at the verdict word, and that span counts as a step for ``WHOLE_STEP``. ``WHOLE_STEP`` takes a new value in the
cycle of the word that ends a step longer than the value held, so it is at least the step cycles of every
step-end word of the region, and equal to that field for the longest step when no step of the region had a
rebuild or a field at 2,047.

``BIST_FAULT`` and ``SCRATCH`` are reset by a chip reset and by a soft reset. ``BAD_RECORDS`` counts bad records
in every state in which records are taken.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two records to one set in consecutive slots
     - the second sees the first through the bypass; the result is as if the first were written before the second was read
   * - a record offered while ``fr_ready`` is low
     - it waits; it is taken in the next slot in which ``fr_ready`` is high
   * - a record during reset, clear, analysis or BIST
     - ``fr_ready`` is low, so it is never taken; the test head waits
   * - a region end while earlier records are still in the pipeline
     - every record accepted before the end is in the table before the count sweep starts
   * - a fail record or region end with no region open, a region start with a region open
     - bad record: dropped and counted
   * - a record with kind ``11`` or a bit position above 135
     - bad record: dropped and counted
   * - SPI read during chip reset
     - the SPI frame logic is held in reset; ``spi_miso`` stays low
   * - chip reset inside an SPI frame, with ``spi_cs_n`` low until after ``rst_n`` rises
     - the rest of the frame is ignored: nothing is written, no read reaches the core, and ``spi_miso`` stays low until ``spi_cs_n`` has risen and fallen again
   * - SPI frame after a chip reset inside the frame before it
     - taken if ``spi_cs_n`` was high for at least 20 ns between the two frames with ``fr_clk`` running; after a shorter gap the frame may be lost or taken wrongly
   * - SPI frame that starts as ``rst_n`` rises, with ``spi_cs_n`` high during the reset
     - taken whole; the status byte has ready low
   * - status byte read while the core changes state (region end, verdict, end of BIST)
     - the byte shows the state before or after the change, never a mix of the two
   * - SPI read during soft reset or clear
     - the status byte has ready low; during soft reset the data is zero, during clear it is the register value
   * - SPI write during soft reset
     - dropped; the write request is taken by the detector, which is out of reset, but the register file is held in reset
   * - SPI write during clear, analysis or BIST
     - taken; ``bist_start`` is ignored unless idle, ``soft_reset`` always acts
   * - SPI write, then ``spi_cs_n`` raised right after the 24th bit
     - the write takes effect
   * - soft reset during BIST
     - the run stops, ``BIST_RESULT`` is cleared, and the clear pass follows
   * - soft reset during analysis
     - the analysis stops without a verdict word, and the clear pass follows
   * - ``bist_start`` while a region is open or analysis runs
     - ignored
   * - ``bist_start`` that reaches the core while a region start is in the ingress pipeline: the write's 24th bit sampled after ``fr_clk`` edge *T* - 4 and before edge *T* - 1, where edge *T* transfers the region start (one edge later when the write's synchronizer resolves late)
     - the region opens, ``bist_start`` is ignored, and ``fr_ready`` skips one slot of the region, the slot at edge *T* + 2; no record is lost
   * - SPI write and read of the same register, in successive frames
     - the read returns the written value
   * - ``WHOLE_STEP`` read in the core cycle in which a step-end word is sent
     - the read returns the value before or after that step, never a mix of the two, since the 16 bits are loaded into the read holding register in one cycle
   * - chip reset or soft reset in mid-step
     - the step never ends and ``WHOLE_STEP`` reads zero from the reset on; the next region starts from zero
   * - region start accepted while ``WHOLE_STEP`` holds a value
     - the register is cleared at the same edge as ``RECORDS`` and the other counters, and reads zero until the first step-end word of the new region; a read whose request reaches the core before that edge returns the old value
   * - ``WHOLE_STEP`` read in the first core cycle after a reset ends
     - zero
