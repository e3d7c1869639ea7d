Run 22: top through its ECO, two slow clock edges left
======================================================

Commit 374b871, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone, started at 17:14. Against run 20, the top's tree stage moves leaf buffers to their registers, and the ECO's long-net step leaves dont_touch cells alone.

The partition came out as in runs 19 and 20 and was signed off (``SIGNOFF PASS ddc_channel: 29 passed``). The top came through its three ECO passes for the first time since run 14, and every project check but the clock check passed:

::

    SIGNOFF FAIL weever_ddc (not signed off): 29 passed; failed: electrical
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_rd_clk_scan_delay.g_stage[0].u_delay/A 1.356 ns (at most 1), place8539/X 1.349 ns (at most 1)
    FAIL clock_tree: 3 limits missed: func slow clock-path slew 0.516 ns > 0.5 at 2 pins (clkbuf_0_u_register_bank.config_clk/A);
        shift slow clock-path slew 1.347 ns > 0.5 at 4 pins (u_rd_clk_scan_delay.g_stage[0].u_delay/A); shift typ 0.792 ns at 2 pins

The tree stage moved 162 leaf buffers to their registers. The top's main detailed routing took 47 minutes, 37 of them in two guide-tile iterations that ran on one thread at 73 and 65 violations, and the next iteration cleared them. The ECO's routing converged in every pass, and the last pass ended with 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - Top, slow, sign-off layout
     - Run 14
     - Run 22
   * - Setup, worst of every mode and corner
     - +0.374 ns
     - +0.934 ns
   * - Hold, worst of every mode and corner
     - +0.083 ns
     - +0.059 ns
   * - smp_clk, top sinks / whole domain
     - 2.34 to 2.88 ns / 0.602 ns
     - 2.49 to 2.96 ns / 0.531 ns
   * - hclk, rd_clk
     - 0.91 to 0.94 ns; 1.66 to 2.07 ns
     - 1.13 to 1.29 ns; 1.47 to 1.85 ns, skew 0.388 ns
   * - Shift window (slow)
     - 0.40 ns late, 0.23 ns early
     - 0.33 ns late, 0.33 ns early
   * - Worst clock-path edge, func / shift
     - 0.812 ns, worst of both modes
     - 0.516 ns / 1.347 ns
   * - Flat timing, setup / hold
     - +0.055 ns / +0.058 ns
     - +0.121 ns / +0.042 ns
   * - Hold-buffer area at the top
     - 1.85%
     - 2.05%
   * - Power (workload activity)
     - 78.61 mW
     - 77.36 mW
   * - Placed cells, both levels
     - 102,836
     - 102,731

Both misses have their cause in the tree stage:

- The buffer that placement's repair put on the scan clock for the rd_clk scan-only delay line is an ``sg13g2_buf_1`` (``place8539``), and the line's first stage stands 440 um away, across the lower packet buffer macro. The nets on the delay lines are held from every later repair, so nothing sized it again. The tree stage now makes the buffer ahead of each line's first stage an ``sg13g2_buf_8``.
- ``clkbuf_0_u_register_bank.config_clk``, the root of a gated tree, stood far from its clock gate, and the gate is an ``sg13g2_slgcp_1``. The tree stage showed 0.491 ns there on estimates and could not repeat a net that a clock gate drives. The root buffer of each gated tree whose edge is over 0.4 ns now moves beside its gate.

On run 22's placement both changes (commit 6f113af) upsize ``place8539`` and move five gated roots, and the worst clock-path edge on estimates drops from 0.491 to 0.425 ns. Each project check's output is in the run's build folder, and the partition's summary is unchanged from run 19 (``runs/signoff/ddc_channel_run19.txt``).

After the run, on the same layout and outside ``make``: the hand-off script wrote both levels' views (``PASS handoff``, 396 s), the view check found the partition's views within 0.016 ns of flat timing (``PASS view_timing``, tolerance 0.025 ns), and the stricter copy of the kit's antenna deck found no marker on the top's GDS (12 minutes at four threads).

Not run on this layout: ``make handoff`` itself, and ``signoff run --release``.
