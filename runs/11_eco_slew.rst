Run 11: long weak buffers upsized
=================================

Commit 61e1f3e, eight threads, the ECO rerun on run 10's routed database. The first pass gave six registers on nets between tree levels leaves of their own, padded 216 smp_clk and 18 rd_clk leaves, and upsized 135 buffers of drive 1 or 2 on nets over 600 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Pins over the slew limit at slow (signoff)
     - 34, worst 2.887 ns
     - 4, worst 1.110 ns
   * - Pins over the capacitance limit (signoff)
     - 8, worst 445 fF
     - 0
   * - Hold, worst mode and corner (signoff)
     - +0.074 ns
     - +0.073 ns
   * - smp_clk domain skew at slow (flat)
     - 0.798 ns
     - 0.605 ns
   * - Shift window, earliest register from the mean at slow (flat)
     - 0.609 ns
     - 0.863 ns

Slack, antenna and clocks passed in sign-off. Two things failed. The four slew pins sit on one 360 um net from an ``sg13g2_nand2_2`` (``_02649_``, 0.21 pF of wire), which the ECO's slew repair left as it was on the extracted wires. And the shift window broke because repair in the first pass swapped the last ``rd_clk`` scan delay stage, an ``sg13g2_dlygate4sd3_1``, for an ``sg13g2_buf_8``:

::

   0.576    1.329 ^ u_rd_clk_scan_delay.g_stage[1].u_delay/X (sg13g2_dlygate4sd3_1)
   0.178    1.507 ^ u_rd_clk_scan_delay.g_stage[2].u_delay/X (sg13g2_buf_8)

In func, ``scan_clk`` is no clock, so its path is data to repair. Run 12 holds the scan delay cells out of repair with ``set_dont_touch``, as it already did the ``scan_clk`` pin net.
