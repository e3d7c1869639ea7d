Runs 29 to 31: the delay lines beside their muxes, the closing run and the release run
======================================================================================

Commit eaa7128 changes the top's ECO alone. In its first pass each scan-only delay line moves beside its clock mux, as in run 28, and the first ``rd_clk`` stage becomes an ``sg13g2_dlygate4sd3_1`` again (the tree stage makes it an ``sg13g2_dlygate4sd2_1`` for the line where placement put it). The commit also takes the one pending row, the 0.800 ns edge at ``u_rd_clk_mux.u_mux/A1``, out of ``signoff/pending``.

The sizing comes from run 28's routed layout. With the one cell changed in its netlist, OpenSTA read 0.318 ns more at slow and 0.140 ns more at fast at the ``rd_clk`` mux, and the project's clock check, run on that netlist with run 28's parasitics, passed: the ``scan_clk`` registers 0.571 ns early and 0.288 ns late of their mean at slow, 0.269 and 0.135 ns at fast.

Run 29: the closing run
-----------------------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone of commit eaa7128, started at 03:45 and done at 05:48. Both levels passed sign-off, and every project check passed, so ``make signoff`` exited 0:

::

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS weever_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS clock_tree: insertion, skew, the shift window and clock-path slew within their limits
    PASS flat_timing: worst setup 0.121 ns, worst hold 0.027 ns over 6 sessions
    ddc_channel: exit 0
    weever_ddc: exit 0
    checks: exit 0

The partition and the top's routed database before the ECO are identical to run 26's. The ECO's first pass moved the six ``hclk`` cells and the three ``rd_clk`` cells beside their muxes, resized the first ``rd_clk`` stage, found 12 slow nets (1 in the shift pass, 0 in the last) and upsized three buffers on antenna pins. Its shift pass found hold at -0.211 ns before repair (run 26: -0.102 ns) and repaired it with 108 hold cells.

.. list-table::
   :header-rows: 1

   * - Top, slow unless named
     - Run 26
     - Run 29
   * - Edge at ``u_rd_clk_mux.u_mux/A1``, shift
     - 0.800 ns
     - 0.080 ns (OpenSTA on run 29's database and slow parasitics; the line's input 0.247 ns)
   * - Worst clock-path edge, func / shift
     - 0.361 / 0.800 ns
     - 0.347 / 0.347 ns (``clkbuf_leaf_60_clktap_leg_clock/A``)
   * - ``scan_clk`` sinks, both levels
     - 3.946 to 4.499 ns, mean 4.255 ns
     - 3.644 to 4.412 ns, mean 4.132 ns
   * - Shift window against the mean, early / late, slow
     - 0.309 / 0.244 ns
     - 0.488 / 0.279 ns
   * - Shift window, early / late, fast
     - 0.134 / 0.129 ns
     - 0.237 / 0.136 ns
   * - smp_clk top sinks / across the domain
     - 2.312 to 2.797 ns / 0.512 ns
     - 2.320 to 2.793 ns / 0.503 ns
   * - Setup / hold at sign-off
     - +0.779 / +0.068 ns
     - +0.711 / +0.040 ns
   * - Flat timing, setup / hold
     - +0.121 / +0.043 ns
     - +0.121 / +0.027 ns (shift at fast)
   * - Hold cells at the top
     - 320, 1.62% of cell area
     - 367, 1.86%
   * - Power / IR drop
     - 77.39 mW / 0.135%
     - 77.40 mW / 0.138%
   * - Placed cells, both levels
     - 102,666 (top 19,266)
     - 102,710 (top 19,310)

Per clock at slow, func unless named, the worst clock-path edge (limit 0.5 ns) against run 14's final layout read with the same check (row C1 of Weever-DDC design review), and run 29's insertion and skew at the registers (flat, both levels):

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst edge, run 14
     - Worst edge, run 29
     - Insertion, run 29
     - Skew, run 29
   * - smp_clk
     - 0.595 ns
     - 0.347 ns (``clkbuf_leaf_60_clktap_leg_clock/A``)
     - 2.32 to 2.82 ns
     - 0.503 ns across the domain, 0.414 ns in a partition
   * - hclk
     - 0.175 ns
     - 0.211 ns (``clkbuf_0_hclk_root/A``)
     - 1.10 to 1.26 ns
     - 0.162 ns
   * - rd_clk
     - 0.812 ns
     - 0.334 ns (``clkbuf_leaf_25_rd_clk_root/A``)
     - 1.38 to 1.68 ns
     - 0.301 ns
   * - scan_clk, shift
     - not read
     - 0.347 ns (``clkbuf_leaf_60_clktap_leg_clock/A``)
     - 3.64 to 4.41 ns
     - within 0.49 ns of the mean

The ``rd_clk`` registers are now the earliest sinks in shift, as in run 28, but 0.49 ns before the mean rather than 0.87 ns. Flat hold is thinner than in run 26: +0.027 ns in shift at fast, from ``u_ahb_slave.bridge_wdata[17]``, clocked through the ``hclk`` line (launch at 1.40 ns), through two cells to ``u_register_bank.g_huff[16].length[1]`` on the sample tree (hold report of the project's checks). The top's own sign-off gives +0.040 ns.

The summaries are in ``runs/signoff/ddc_channel_run29.txt``, ``runs/signoff/weever_ddc_run29.txt``, ``runs/signoff/project_checks_run29.txt`` and ``runs/signoff/worst_paths_run29.txt``, and the figures in ``runs/signoff.csv`` (commit ad7b1aa). ``make picture`` drew the pictures in ``doc/images`` from run 29's final databases.

Run 30: the early answer
------------------------

To learn the outcome an hour before run 29 could give it, the same commit ran on a copy of run 26's build from the ECO on: the outputs of every earlier stage were dated ahead of their inputs, so that ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` ran the top's ECO, its final stage, both sign-offs and the project's checks. It gave SIGNOFF PASS at both levels and every project check passing at 04:47. Its final netlist, DEF and parasitics (the header dates aside) are identical to run 29's.

After the run, outside ``make``, the stricter copy of the kit's antenna deck (section ihp-sg13g2 of the sign-off command's notes on closing) ran on run 30's top GDS in 13 minutes at four threads. It marks one gate, on two of its polygons and on every layer from Metal3 up: the input of ``output9433``, an ``sg13g2_buf_1`` that drives the port ``rd_data[29]``, at a cumulative ratio of 200.16 against 200 with no diode. Those notes let a ratio up to 220 stand in this deck, and the gate is left as it is. The same deck on run 29's GDS, 13 minutes at four threads, marks the same gate with the same ratios.

Run 31: the release run
-----------------------

``make signoff PNR_THREADS=8``, without ``--record``, in a fresh clone of commit eaa7128, started at 04:47 and done at 06:49. At 05:53, while the top was in its ECO, the clone was fast-forwarded to commit ad7b1aa, which changes only ``runs/signoff.csv`` (run 29's figures); no stage reads that file but the record check, and the partition's sign-off, which had ended at 05:21 against run 26's figures, found its own equal to them (the partition is the same in runs 26 and 29). ``make signoff`` exited 0:

::

    SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS weever_ddc: 31 passed; not applicable: frozen, rebuilt, faults
    ddc_channel: exit 0
    weever_ddc: exit 0
    checks: exit 0

The record check found all 17 figures of each level equal to run 29's, and the final netlists, DEF files and parasitics of both levels are identical to run 29's (the parasitics' header dates aside). Every project check gave run 29's result.

On run 31's layout, with its own output folders:

- ``signoff run signoff/ddc_channel.toml --release``: ``SIGNOFF PASS ddc_channel: 30 passed`` in 19 minutes.
- ``signoff run signoff/weever_ddc.toml --release``: ``SIGNOFF PASS weever_ddc: 31 passed`` in 17 minutes, beside the partition's.
- ``make handoff``: ``PASS handoff``, 132 files (195 MB) in 8 minutes, and ``PASS view_timing``: the partition's views within 0.023 ns of flat timing (tolerance 0.025 ns), the same table as ``make handoff`` on run 29's layout.

The stricter antenna deck on run 31's top GDS (12 minutes at eight threads) marks the same one gate as on runs 29 and 30.

The summaries are in ``runs/signoff/weever_ddc_run31.txt``, ``runs/signoff/ddc_channel_release_run31.txt`` and ``runs/signoff/weever_ddc_release_run31.txt``.
