Runs 27 and 28: the release run, and the delay lines moved beside their muxes
=============================================================================

Run 27 is ``make signoff PNR_THREADS=8`` without ``--record`` in a fresh clone of commit a4909ca, whose flow files are those of run 26 (commit c9d302b), started at 00:40. At 01:54, while the top was in routing, the clone was fast-forwarded to commit 1d3eca6, which changes only ``runs/signoff.csv`` (run 26's figures) and ``signoff/pending`` (the stale rows taken out). No flow file differs between the two commits, and no stage of the run reads either file, so the record check compares the run's figures with run 26's.

Both levels passed sign-off with the record check, which found every figure equal to run 26's:

::

    SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS weever_ddc: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks gave run 26's results, and the clock check failed on the same edge (0.800 ns at ``u_rd_clk_mux.u_mux/A1`` in shift at slow), so ``make signoff`` exits with an error. The GDS files are not byte-identical to run 26's, and they were not compared further.

Run 28 tried a fix for run 26's last miss, the 0.800 ns edge at ``u_rd_clk_mux.u_mux/A1``. Commit 512e088 made the ECO's first pass move each scan-only delay line beside its clock mux. It ran on a copy of run 26's build from the ECO on, with ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` after the earlier stages' outputs were dated ahead of their inputs, so that only the ECO and later stages ran. The edge went as planned, but the compact rd_clk line lost the delay that its slow wire had added, and the shift window broke:

::

    FAIL clock_tree: 1 limits missed: shift slow scan_clk early of mean 0.869 ns > 0.8 (u_packet_buffer.u_reader.fifo[175]$_DFFE_PN0P_/CLK)

.. list-table::
   :header-rows: 1

   * - Top, shift, slow
     - Run 26
     - Run 28
   * - Edge at ``u_rd_clk_mux.u_mux/A1``
     - 0.800 ns
     - 0.072 ns (first ECO pass, read with OpenSTA)
   * - Worst clock-path edge
     - 0.800 ns
     - 0.348 ns
   * - scan_clk sinks, both levels
     - 3.946 to 4.499 ns, mean 4.255 ns
     - 3.225 to 4.402 ns, mean 4.094 ns
   * - Hold before the shift pass's repair
     - -0.102 ns
     - -0.548 ns (repaired to +0.249 ns)

The rd_clk registers became the earliest sinks, 0.869 ns before the mean. Moving the line therefore needs its sizing to change with it: the first rd_clk stage back to ``sg13g2_dlygate4sd3_1`` gives about 0.3 ns at slow (estimate from the tree stage's sizing notes), which would leave them about 0.6 ns before the mean. Commit 32721f1 takes the move back, so that the scripts are those of runs 26 and 27, and run 28 was stopped during its sign-off. The partition's sign-off in run 28 passed.

Not run: the move with the resized line.
