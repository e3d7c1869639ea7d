Run 05: partition signed off
============================

Commit 4e1a358, ``signoff run signoff/ddc_channel.toml --record -j 6``, 15 minutes. The command's summary is in ``runs/signoff/ddc_channel_run05.txt``, and its figures are in ``runs/signoff.csv``.

Runs 3 and 4 of the partition's sign-off still failed ``electrical`` on the ring macros' pins:

::

    slew ... u_ring.g_bank[0].u_sram.u_macro/A_ADDR[1] 0.6779 ns (at most 0.5952)
    capacitance ... A_DOUT[16] 72.08 fF (at most 64)

The address bus runs from one register to both macros, and the hold delay cells sat between the registers and the pins, so the last stage before each pin was a slow cell on a long wire. A ``sg13g2_buf_2`` now stands beside every macro input pin that a cell drives (90 pins), and the tree stage repairs with a 50% capacitance margin.

::

    SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (run 04)
     - This run
   * - electrical
     - 1 pin over
     - 19 of 19 items
   * - Setup WNS, func slow
     - +0.135 ns
     - +0.070 ns
   * - Hold WNS, fast
     - +0.101 ns
     - +0.006 ns
   * - Cell area
     - 278,304 um2
     - 279,258 um2
   * - Power
     - 13.78 mW
     - 13.79 mW

The fast-corner hold margin is only 6 ps. The flow repairs hold with placement parasitics in the partition, so a later change can turn it negative; the next pass should repair hold on the routed parasitics.

Not run in this record: the project's own checks on this exact database (the clock-tree and scan-shift figures in the README come from the database of run 04's second sign-off run).
