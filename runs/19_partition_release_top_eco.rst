Run 19: partition signed off and released, top stopped in its ECO
=================================================================

Commit 85cdf93, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone, started at 13:16. Against run 18, each far group of clock loads gets one repeater halfway to it, and the top's global-route and ECO repairs hold every net on the scan-only delay cells.

The partition came out as in runs 16 and 18 and was signed off. ``signoff run --release`` on the same results, with the record check comparing against the figures that this run had just written, passed as well:

::

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Run 14
     - Run 19
   * - Setup, worst of every mode and corner
     - +0.070 ns
     - +0.139 ns
   * - Hold, worst of every mode and corner
     - +0.101 ns
     - +0.100 ns
   * - Register clock-pin slew (sign-off, typical, limit 150 ps)
     - 147.6 ps
     - 77.3 ps
   * - smp_clk skew inside the partition (sign-off)
     - 0.388 ns
     - 0.312 ns
   * - Standard-cell area
     - 279,345 um2
     - 279,566 um2
   * - Power (workload activity)
     - 13.80 mW
     - 13.70 mW
   * - Static IR drop
     - 0.038%
     - 0.044%
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

At the top, the tree stage gave 11 repeaters on 8 slow tree nets and moved 10 tree buffers halfway to their loads, and left 0.59 ns as the worst clock-path edge on estimates, at ``clkbuf_leaf_19_rd_clk_root/A``. The top's smp_clk sinks read 2.29 to 3.08 ns on global routes. Detailed routing was clean. On the extracted wires at the start of the ECO, setup was +0.984 ns, hold -0.010 ns at fast before repair, and after the ECO's clock balancing the clocks read, at slow:

.. list-table::
   :header-rows: 1

   * - Clock, top sinks
     - Run 14, final
     - Run 19, after the ECO's clock step
   * - smp_clk
     - 2.34 to 2.88 ns
     - 2.17 to 2.75 ns
   * - rd_clk
     - 1.66 to 2.07 ns, skew 0.403 ns
     - 1.59 to 2.05 ns, skew 0.459 ns before the ECO pads rd_clk to 0.2 ns
   * - hclk
     - 0.91 to 0.94 ns
     - 0.86 to 0.89 ns

The ECO's first pass found 50 nets within 15% of their pins' limits (29 buffers upsized, 21 drivers given a buffer at their pin) and upsized 109 buffers on nets over 600 um, 288 cells added and 733 nets to route again. Its incremental detailed routing then ran single-threaded in guide tiles and stood at 92 violations after seven iterations of about four minutes each (run 14's converged in five iterations of under a minute). The seventh iteration then stood at half its tiles for 18 minutes on one thread, and the run was stopped at 14:51 as not converging. Where the violations lie (shorts on Metal4 and Metal5, 92 in all) was not analysed during this run. Run 20's record gives the analysis: all of them stood at the notch's inner corner.

Not run on this layout: the top's sign-off, the project's checks (clock tree, flat timing, hold report, scan shift, channels, TopMetal2, cell and path reports) and the hand-off.
