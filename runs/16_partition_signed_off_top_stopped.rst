Run 16: partition signed off, top stopped in its ECO
====================================================

Commit 89f4930, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone. Against run 15, every clock inverter ahead of registers is an ``sg13g2_inv_2`` before it is split, and the testbench carries the new reset and ``hrdata`` checks of Weever-DDC test plan.

The partition was signed off, with its capture clock pins well inside sign-off's 150 ps at typical and the setup margin of run 15 kept:

::

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=13.696 setup_slack_ns=0.13939 hold_slack_ns=0.10043 ...

The top reached its ECO with a clean detailed route in 23 minutes and +0.934 ns of setup on extracted wires. Two faults showed there, and the run was stopped in the ECO's last pass.

- The ECO's first pass found 35 nets within 15% of their pins' limits and gave each a strong driver. Where the driver was a partition pin (``ring_rd_data`` and ``cfg_rdata`` of ``u_chan0`` and ``u_chan3``), ``insert_buffer`` put the new ``sg13g2_buf_8`` at the cell's origin, which for a partition is its lower-left corner, about 900 um from the pin on its top edge. The last pass then read edges of 1.9 to 2.4 ns at those pins. The ECO now places its slew buffers and its hold delay cells at the driver's or endpoint's pin (commit 132d226).
- A clock check on the database of the shift pass found 7,143 of 7,737 clock pins without ``scan_clk`` in shift. Placement held ``scan_clk`` with the scan-only delays, so ``buffer_ports`` left the pin unbuffered, and the tree stage, which starts the scan clock's trunk from the first cell on that pin's net, took the ``smp_clk`` mux itself and looped its output back to its scan input. Placement now holds only the nets that the delay cells drive (commit 91bef70). The fix was checked on the development tree's placement and tree stages: all 2,317 of the top's registers see ``scan_clk`` in shift, against 592 in this run.

Run 17, started from commit 132d226, was stopped in the partition's flow when the second fault was found. Run 18 is the sign-off run of commit 91bef70.

The clock check, flat across both levels at slow and fast, on the database of the shift pass read the clock-path edges that the tree changes of row C1 of Weever-DDC design review were made for. Run 14's figures are the same check with the new SDC on run 14's final layout, where it fails at 11 pins over 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Clock, slow
     - Run 14, final
     - Run 16, after the shift pass
   * - smp_clk
     - 0.595 ns (``clkbuf_leaf_82_clktap_leg_clock/A``)
     - 0.488 ns (``clkbuf_straggler_3/A``)
   * - rd_clk
     - 0.812 ns (``clkbuf_leaf_31_rd_clk_root/A``)
     - 0.312 ns (``clkbuf_4_6__f_rd_clk_root/A``)
   * - hclk
     - 0.175 ns (``u_hclk_mux.u_mux/A0``)
     - 0.190 ns (``u_hclk_mux.u_mux/A0``)
