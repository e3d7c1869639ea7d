Run 14: make signoff from a clean checkout, both levels signed off
=================================================================

Commit 409b780, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone with an empty build folder: both levels from synthesis to GDS, the partition's views, ``signoff run --record`` on each level, then the project's checks. Against run 13, the ECO pads rd_clk leaves to within 0.2 ns of the latest leaf instead of 0.3 ns, and ``signoff/pending`` is gone.

The partition came out exactly as in runs 12 and 13. At the top, the stages up to detailed routing gave run 13's figures. The ECO's first pass padded 216 smp_clk leaves and 25 rd_clk leaves (18 in run 13), gave 37 slow nets a strong driver and upsized 131 buffers on long nets, and the shift pass gave 4 more slow nets a strong driver. The final stage read rd_clk at 1.645 to 2.045 ns at slow (0.400 ns of skew, 0.503 ns in run 13).

::

    SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS weever_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote this run's figures to ``runs/signoff.csv`` rather than comparing them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ddc_channel
     - weever_ddc
   * - Setup, worst of every mode and corner
     - +0.070 ns
     - +0.374 ns
   * - Hold, worst of every mode and corner
     - +0.101 ns
     - +0.083 ns
   * - Worst slew at slow, against 1 ns
     - within the limits
     - 0.852 ns (``fanout9672/A``)
   * - Standard-cell area
     - 279,345 um2
     - 323,019 um2
   * - Power (workload activity)
     - 13.80 mW
     - 78.61 mW
   * - Static IR drop
     - 0.038%
     - 0.180%
   * - DRC, LVS, antennas
     - clean
     - clean (862 KLayout rules run, 0 antenna nets)

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - smp_clk, top sinks / partition sinks (slow)
     - 2.34 to 2.88 ns / 2.33 to 2.93 ns, at most 0.505 ns inside a partition, 0.602 ns across the domain
   * - hclk and rd_clk (slow)
     - 0.91 to 0.94 ns, skew 0.027 ns; 1.66 to 2.07 ns, skew 0.403 ns
   * - Shift window (slow)
     - 0.40 ns after and 0.23 ns before the scan_clk mean
   * - Clock-path slew
     - 14,022 clock pins in func and 14,062 in shift, worst 0.812 ns at slow (``clkbuf_leaf_31_rd_clk_root/A``), none over the SDC's 1 ns
   * - Flat timing, both modes, three corners
     - setup +0.055 ns, hold +0.058 ns
   * - Hold-buffer area
     - 1.85% at the top, 0.39% in the partition
   * - Hold per mode and corner, flat (hold report)
     - func 0.237 / 0.153 / 0.080 ns, shift 0.060 / 0.085 / 0.058 ns at slow / typical / fast
   * - Channels, TopMetal2 spacing
     - 39.84 um; no TopMetal2 line over 5 um wide
   * - Scan shift
     - all 12 chains of 7,713 flops at the top and both of the partition's chains of 1,351 flops, no error
   * - Four-state reset simulation
     - 0 unknown in 1,403,832 output samples

The command ended with status 0 after 2 hours 23 minutes. The summaries are in ``runs/signoff/ddc_channel_run14.txt``, ``runs/signoff/weever_ddc_run14.txt`` and ``runs/signoff/project_checks_run14.txt``, and the figures in ``runs/signoff.csv``.

A stricter copy of the kit's antenna deck, which sign-off does not run (section ihp-sg13g2 of the sign-off command's notes on closing), was run by hand on the top's GDS of this run and of run 12, 14 minutes each at four threads: no marker in either. It is not part of ``make signoff``.

Weaknesses within the limits: the partition's setup margin is 0.070 ns at slow; ``clkbuf_leaf_31_rd_clk_root/A`` sees a 0.812 ns edge at slow, within the SDC's 1 ns but slow for a clock input; the widest channel between partitions is 39.84 um against 40. Placed cells other than fill and macros: 19,632 at the top and 20,801 in each partition, 102,836 in all.
