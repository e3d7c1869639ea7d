Run 07: top rebuilt and its first whole sign-off run
====================================================

Commit 4a270f9 (RTL with the resized scan-only delays, SRAM clock pins on their own trees), eight threads, then ``signoff run signoff/weever_ddc.toml -j 10`` (18 minutes) and the project's checks on the final layout (``make -k check-...``). The summaries are in ``runs/signoff/weever_ddc_run07.txt`` and ``runs/signoff/project_checks_run07.txt``.

The rebuild routed clean (0 router violations, 0 DRC markers, LVS clean) and the packet buffer's clocks are now right: ``equiv``, ``power``, ``ir``, ``gatesim`` and ``rtl`` pass, where run 06 failed them. The whole design holds 86,867 cells over both levels.

::

    SIGNOFF FAIL weever_ddc (not signed off): 24 passed; failed: crossings, antenna, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

What failed, and why:

- ``slack``: hold only. The top repairs hold at global route, and routing then moves the packet buffer's write data (-0.334 ns at ``A_DIN[28]`` in func at slow) and the bridge read data in shift (-0.872 ns). Setup holds in every mode and corner (+0.279 ns at slow).
- ``electrical``: 127 pins over the slew limit at slow, the worst the packet buffer's read address (``B_ADDR[8]`` 2.391 ns against 0.595 ns). The partition cured the same fault with a buffer beside each macro pin; the top does not do that yet.
- ``clocks``: three coder registers see 303 ps of clock slew at typical, against 150 ps.
- ``antenna``: two Metal3 nets at ratios of 278 and 494 after two repair rounds.
- ``crossings``: the reset-state synchronizers were listed under names that matched nothing. Listed by their source registers, ``crossings`` passes (11 of 11) on the same netlist.
- ``levels``: the partition's passing report predates the scan-delay change in ``rtl/weever_ddc.sv``, which the partition's bench also reads. The partition then gave SIGNOFF PASS again on the current RTL with the same figures, and ``signoff run --only levels`` on the top passes.
- ``record``: no row is written until the top is clean.

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold-buffer area
     - 1.49% at the top, 0.36% in the partition (limit 8%)
   * - smp_clk, top sinks
     - 1.97 to 2.97 ns (limit 3.0 ns)
   * - smp_clk, partition sinks
     - 2.62 to 3.15 ns (limit 5.0 ns), skew in a partition at most 0.45 ns (limit 0.6 ns)
   * - smp_clk, whole domain skew
     - 1.185 ns (limit 0.8 ns), open
   * - hclk
     - 0.89 to 0.92 ns, skew 0.03 ns
   * - rd_clk
     - 1.37 to 1.97 ns, skew 0.597 ns (limit 0.5 ns), open
   * - shift window
     - registers up to 0.889 ns from the scan_clk mean (limit 0.8 ns), open
   * - Flat timing
     - setup -1.335 ns in func at slow, hold -0.378 ns in func and -0.935 ns in shift, open
   * - Channels between partitions
     - 39.84 um (limit 40 um)
   * - TopMetal2 spacing
     - no wide TopMetal2 line (straps are 5.0 um)
   * - Hold reports per mode and corner
     - written to ``build/checks/hold_report``
   * - Scan shift, routed top with the routed partition
     - 12 chains of 7,713 flops shift 924 cycles with no error

The flat setup miss runs from ``scan_in`` into the partitions' falling-edge capture flops through their scan inputs. The partition's SDC excepts that path in func with a written reason, but the top's SDC names no pin inside a partition, so the flat analysis times it.
