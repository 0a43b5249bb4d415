Run 05: repair in every mode, and the pad nets
==============================================

Three trials took the fixes of run 04 through the flow from global placement, each judged at the clock-tree
repair or at global route before the next started. They ran with six threads in build/flow_f, build/flow_g and
build/flow_h on the synthesized netlist of the frozen RTL (commit 3ef116b).

First trial (build/flow_f)
--------------------------

Pad registers found through buffers (45 of them), the clock multiplexers, scan clock inverters and SPI root at
the centre, five ``buf_8`` on each scan clock trunk, one buffer on ``test_mode``, and repair in four modes at
both corners. After the clock tree, repair left setup met and one hold miss::

    worst slack max 0.03
    worst slack min -1.63
    u_core.u_analysis.u_rank.u_tree.g_level[2].node_key[94]$_DFF_PN0_/SCD   3.20   1.58   -1.63 (VIOLATED)

That flip-flop is the head of chain 1, fed by ``spi_cs_n``. In the functional mode its scan input was bounded to
20 ns from the pin, which leaves 4 ns inside the die after the 16 ns board delay, and the delay that hold needs in
test modes did not fit under it at the slow corner. The bound is now 30 ns. Global route then stopped::

    [INFO DPL-0035]  hold18729
    [INFO DPL-0035]  hold18884
    [ERROR DPL-0036] Detailed placement failed.

Hold repair puts a delay cell beside the driver of a net, and behind an input pad the driver is the pad, outside
the rows. The legalizer inside repair_timing looks only 500 sites away.

Second trial (build/flow_g)
---------------------------

A buffer at the core edge beside each synchronous input pad (31 of them). Hold was met after the tree, but the
second legalization moved cells up to 718 um, and setup failed at three fail-record inputs::

    u_core.u_table.u_ingress.pad_data[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.99   13.00   -1.01 (VIOLATED)

Tracing ``pad_data[17]`` back from its D pin showed why: hold repair had put a delay cell between the pad and the
new input buffer, at the pad, and the legalizer carried it past table bank 0 to the nearest free row::

       <- hold18514 sg13g2_dlygate4sd3_1 (1195,2442) net span 940
       <- u_pad_fr_data_17 sg13g2_IOPadIn (440,2656) net span 936

The net from each input pad to its buffer is now kept from timing repair. Antenna repair may still add diodes to
it: the first global route of the third trial stopped with ``ODB-0373 Attempt to connect iterm to dont_touch net``
until the nets were released around repair_antennas.

Third trial (build/flow_h)
--------------------------

With the pad nets held, the largest legalization move after the tree fell to 185 um, and repair after the tree
ended within 0.01 ns of closure in all four modes. Global route ended without overflow (15.2% usage) and added 284 antenna diodes, and the
detailed router reached no violation and no antenna violation. This database goes on to the ECO and the final
sign-off in run 06.

.. list-table:: Repair after the clock tree, placement parasitics
   :header-rows: 1

   * - trial
     - setup WNS
     - hold WNS
     - largest legalization move
   * - build/flow_f
     - +0.03
     - -1.63
     - 872 um
   * - build/flow_g
     - -1.01
     - 0.00
     - 866 um, 718 um
   * - build/flow_h
     - -0.01
     - -0.01
     - 185 um, 132 um
