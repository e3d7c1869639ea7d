Run 23: tree-stage fixes, top still short of sign-off
=====================================================

Commit 6f113af, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone, started at 19:16. Against run 22, the top's tree stage makes the buffer ahead of each scan-only delay line an ``sg13g2_buf_8`` and moves the root buffer of a gated tree beside its clock gate.

The partition came out as in runs 19, 20 and 22 and was signed off (``SIGNOFF PASS ddc_channel: 29 passed``). At the top both of run 22's misses are gone: ``place8539`` became an ``sg13g2_buf_8``, five gated roots moved beside their gates, and neither the scan clock net nor ``clkbuf_0_u_register_bank.config_clk`` appears in the slew or clock-path reports. The main detailed routing took 15 minutes (47 in run 22). Setup is +0.984 ns and hold +0.038 ns at sign-off, and power 77.46 mW. Four new misses came up instead, one in sign-off and three in the project's clock check:

::

    SIGNOFF FAIL weever_ddc (not signed off): 29 passed; failed: antenna
    fail nets: 1 nets break an antenna rule: net10410 on Metal2 at wire10415/A (ratio 255.17, at most 200.00)
    FAIL clock_tree: 4 limits missed: func slow clock-path slew 0.522 ns > 0.5 at 4 pins (clkbuf_leaf_108_clktap_leg_clock/A);
        func slow smp_clk top insertion 3.035 ns > 3.0 (u_event_sequencer.header_second[3]$_DFFE_PN0P_/CLK);
        shift slow clock-path slew 0.522 ns > 0.5 at 4 pins; shift slow scan_clk early of mean 0.844 ns > 0.8 (u_packet_buffer.u_sram_low.u_macro/B_CLK)

.. list-table::
   :header-rows: 1

   * - Top, slow, sign-off layout
     - Run 22
     - Run 23
   * - smp_clk top sinks
     - 2.487 to 2.964 ns
     - 2.512 to 3.035 ns
   * - Latest smp_clk sink, before the ECO / after its first pass
     - 2.917 / 2.937 ns
     - 2.964 / 3.038 ns
   * - Shift window, rd_clk registers against the scan_clk mean
     - within 0.33 ns
     - 0.844 ns early
   * - Worst clock-path edge
     - 0.516 ns (func), 1.347 ns (shift)
     - 0.522 ns at ``clkbuf_leaf_108_clktap_leg_clock/A``
   * - Antenna nets after the ECO's last pass
     - 0
     - 1
   * - Flat timing, setup / hold
     - +0.121 ns / +0.042 ns
     - +0.121 ns / +0.055 ns
   * - Hold-buffer area at the top
     - 2.05%
     - 2.86%
   * - Placed cells, both levels
     - 102,731
     - 102,973 (top 19,573)

What we read from the reports:

- The shift window. The sg13g2_buf_1 that run 22 had ahead of the rd_clk delay line was slow enough to stand in for part of the line. With an ``sg13g2_buf_8`` there, the rd_clk registers reach ``scan_clk`` 0.84 ns before the mean. The line itself is shorter than planned, because the tree stage's own repair turns its last stage into an ``sg13g2_buf_2`` before the lines are marked dont_touch (run 22 too). Keeping that stage a delay cell gives back about 0.2 to 0.3 ns at slow, and the line's sizing then needs to be checked against the window again.
- The latest smp_clk register of the top, ``u_event_sequencer.header_second[3]``, sat at 2.964 ns before the ECO and moved 0.07 ns later in its first pass, where 563 nets were routed again. The ECO pads early leaves but never lowers the latest one.
- ``clkbuf_leaf_108_clktap_leg_clock`` is one of the leaves that the tree stage moved to its registers. Its input net from the repeater above is longer by the same move, and routed it gives 0.522 ns at slow.
- The antenna net is a new ECO net from a long-wire buffer, whose diode did not fit close enough in three rounds.

The summaries are in ``runs/signoff/weever_ddc_run23.txt``, ``runs/signoff/project_checks_run23.txt`` and ``runs/signoff/worst_paths_run23.txt``. Every project check but the clock check passed.

Not run on this layout: the hand-off, ``signoff run --release``, and the stricter antenna deck. No run with fixes for these misses has been made yet.
