Run 06: top to GDS, first pass
==============================

Commits 1533265 and 4e1a358, eight threads, with the partition's views of run 05.

Global route first overflowed by 6,615 (4,935 on Metal3). The congestion map put it in the strip above the partitions and at the corner where the strip below them enters the left leg. The macro script had placed ``u_chan0`` flush with the leg, so the lower strip reached the leg only across the corner of the notch. With ``u_chan0`` 40 um from the leg, soft blockages over both strips and lower layer adjustments (Metal2 0.3, Metal3 0.2, above 0.1), global route ended clean:

::

    Total                  1301723        253523         19.48%             0 /  0 /  0

Hold was repaired on global-route parasitics (from -0.823 ns at ``u_packet_buffer.u_sram_low.u_macro/A_DIN[24]``), and detailed routing reached zero violations on its fourteenth pass after 22 minutes.

The first sign-off run then showed that the script hanging the SRAM clock pins on the tree had taken the nearest leaf of any tree:

::

    macros: 2 of 904 macro inputs differ from the synthesised netlist: u_packet_buffer.u_sram_low.u_macro/B_CLK, u_packet_buffer.u_sram_high.u_macro/A_CLK

So a packet-buffer read port ran on an smp_clk leaf, which also failed the workload on the final netlist (``power``, ``ir``) and shift-mode hold at the macro (-1.51 ns). The script now takes a leaf of the pin's own tree. The pass is rebuilt from synthesis, with the scan-only delays resized to six and three stages from this run's shift-mode arrivals.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Global route
     - Routed
   * - Setup WNS
     - +0.275 ns
     - +0.361 ns
   * - Hold WNS
     - +0.035 ns
     - -0.214 ns (16 endpoints)
   * - top smp_clk sinks
     - 2.36 to 3.30 ns
     - 2.09 to 3.37 ns, skew 1.28 ns
   * - rd_clk
     - 1.45 to 2.73 ns
     - 1.25 to 2.04 ns, skew 0.79 ns
   * - hclk
     - 0.85 to 1.05 ns
     - 0.80 to 0.93 ns
   * - Hold buffers
     - 447, 2.34%
     - 447, 2.33%
   * - Antenna nets
     - 0
     - 4

Also failing in that run: ``electrical`` (179 slew pins at slow, and the hclk root buffer at fanout 16), ``structure`` (``htrans[0]`` unread, now allowed with its reason), and ``crossings`` (bridge data and end-address queue entries not listed, now listed). ``drc`` and ``lvs`` could not run because the partition's report was being rewritten by its own run at that moment.
