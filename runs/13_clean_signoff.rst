Run 13: make signoff from a clean checkout
==========================================

Commit 74c7fb0, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone with an empty build folder: both levels from synthesis to GDS, the partition's views, ``signoff run --record`` on each level, then the project's checks. It took 2 hours 22 minutes. The commit adds to the ECO a strong driver for every signal net that is slow on its extracted wires, and shares the tree stages' helpers between levels (the partition's tree stage and the top's tree and global-route stages gave the same figures as in run 12).

The partition came out exactly as in run 12 (same final-stage figures; its ECO found no slow net). At the top, the ECO's first pass gave 37 slow nets a strong driver (30 buffers upsized, 7 drivers given a buffer beside them), and the shift pass 4 more.

::

    SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL weever_ddc (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The top's ``electrical`` failed only on the pending list: every slew, capacitance and fanout item passed (worst slew ``_16629_/A2`` at 0.840 ns at slow, against 1 ns), and the row that listed run 12's slew miss was still in ``signoff/pending``, which the command reports as "nothing fails under the pending row weever_ddc:electrical: remove the row". The row was removed for the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ddc_channel
     - weever_ddc
   * - Setup, worst of every mode and corner
     - +0.070 ns
     - +0.384 ns
   * - Hold, worst of every mode and corner
     - +0.101 ns
     - +0.077 ns
   * - Standard-cell area
     - 279,345 um2
     - 322,724 um2
   * - Power (workload activity)
     - 13.80 mW
     - 78.56 mW
   * - Static IR drop
     - 0.038%
     - 0.184%

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree (slow)
     - FAIL: rd_clk skew 0.506 ns against 0.5 (1.558 to 2.065 ns). smp_clk top sinks 2.34 to 2.88 ns, partition sinks 2.33 to 2.93 ns, at most 0.505 ns inside a partition, 0.605 ns across the domain; hclk 0.91 to 0.94 ns; shift window 0.39 ns late and 0.22 ns early of the scan_clk mean
   * - Flat timing, both modes, three corners
     - setup +0.055 ns, hold +0.062 ns
   * - Hold-buffer area
     - 1.85% at the top, 0.39% in the partition
   * - Scan shift
     - the partition's 2 chains of 1,351 flops and the top's 12 chains, no error

The rd_clk miss comes from the ECO's leaf padding. Leaves are padded to within 0.3 ns of the latest leaf in steps of 0.15 ns, so they may end 0.45 ns apart, and the ECO's later rerouting made the branch of ``clkbuf_leaf_13_rd_clk_root`` lighter (0.288 to 0.210 pF on ``clkbuf_4_4_0_rd_clk_root``'s net), which moved ``read_data[1]`` 0.08 ns earlier. The next run pads rd_clk leaves to within 0.2 ns. On this run's routed database, the three ECO passes with that window gave 0.400 ns of rd_clk skew at slow, setup +0.367 ns and hold +0.101 ns at fast in the ECO's own reports.

This run's ``clock_tree`` check predates the clock-path slew measurement, which was added after it started.
