Run 02: first placement of both levels
======================================

Commits 2bea7ba and bd31dfb, 24 taps, slow corner, ideal clocks, placement parasitics, four threads.

Both levels placed on their designed floorplans: the partition on 933.60 x 903.42 um of core with the ring SRAMs along the top edge, and the top on the L outline of 4,767.60 x 1,400.32 um. Register-to-register setup met on every clock. The partition's reset recovery did not.

::

    Startpoint: smp_rst_n (input port clocked by smp_clk)
    Endpoint: u_capture.captured[15]$_DFF_NN0_
              (recovery check against rising-edge clock smp_clk')
                                        -3.978   slack (VIOLATED)

The falling-edge ADC capture flops carried the partition reset, so its release had half a cycle of recovery after six buffer levels. The retime stage behind them is reset anyway, so the capture flops lost their reset (commit after 04c31e0).

The channel-width check then measured 40.32 um between partitions, 0.32 um over the limit, because the macro script rounded each partition's x up to the site grid. It now rounds down.

.. list-table::
   :header-rows: 1

   * - Level
     - smp_clk WNS
     - Other clocks
     - Recovery WNS
     - Utilization
   * - ddc_channel
     - +0.58 ns (ring SRAM read)
     -
     - -3.98 ns
     - 53.8% standard cells after placement
   * - weever_ddc
     - +0.32 ns (reset to u_chan3)
     - hclk +4.9, rd_clk +1.9 ns
     - met
     - about 40% in the left leg

Not checked in this run: clock tree, routing, hold.
