Run 12: top sign-off with the scan delays held
==============================================

Commit 514ba33, eight threads. The partition is run 09's, unchanged, signed off again here. The top's ECO was rerun on run 10's routed database with the scan-only delay cells held out of repair, then its final stage and GDS. Then ``signoff run`` on the partition, ``signoff run --record`` on the top, and the project's checks on the same layout.

The ECO's first pass gave six registers on nets between tree levels leaves of their own, padded 216 smp_clk and 18 rd_clk leaves and upsized 134 buffers on long nets. Routed, the top held setup +0.383 ns and hold +0.303 ns at slow in func, with 365 hold buffers (1.85% of 322,139 um2).

::

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN weever_ddc (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check on the layout
     - Result
   * - smp_clk, top sinks / partition sinks (slow)
     - 2.35 to 2.89 ns / 2.33 to 2.93 ns, at most 0.51 ns inside a partition
   * - smp_clk skew across the domain (slow)
     - 0.605 ns
   * - hclk and rd_clk (slow)
     - 0.91 to 0.94 ns, skew 0.028 ns; 1.61 to 2.05 ns, skew 0.438 ns
   * - Shift window (slow)
     - 0.63 ns after and 0.24 ns before the scan_clk mean
   * - Flat timing, both modes, three corners
     - setup +0.055 ns, hold +0.040 ns
   * - Hold-buffer area
     - 1.85% at the top, 0.39% in the partition
   * - Channels, TopMetal2 spacing
     - 39.84 um; no TopMetal2 line over 5 um wide
   * - Scan shift
     - all 12 chains of 7,713 flops at the top and both of the partition's chains, no error

What stays open is slew at three pins on one net, ``_02649_``. An ``sg13g2_nand2_2`` drives 0.21 pF of routed wire to an ``o21ai`` beside it and to a long-wire buffer (``wire10055``) 360 um away, and the far pin sees 1.110 ns at slow against 1 ns. The ECO's slew repair, run on the extracted wires in each of its three passes, left the net as it was. A buffer beside the driver, placed by the ECO, is the next step. The top's sign-off gave setup +0.345 ns, hold +0.067 ns, 78.56 mW and 0.184% of IR drop, and wrote its figures to ``runs/signoff.csv``. The partition's row there still holds run 05's figures, since its sign-off here ran without ``--record``.
