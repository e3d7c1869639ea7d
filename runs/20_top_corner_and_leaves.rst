Run 20: the notch corner kept free, top stopped in its ECO
==========================================================

Commit 664676d, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone, started at 16:10. Against run 19, the notch's inner corner holds no cells, and the top's tree stage removes the buffers that the scan clock trunk leaves without a load.

Run 19's stop
-------------

We ran run 19's ECO again on its routed database, with the same thread count, and it gave the same counts (5,738, 1,013, 815, 111 and 97 violations after iterations 0 to 4). The DRC report after four iterations holds 97 violations, and every one lies within x 807 to 856 um and y 424 to 452 um:

::

    Short          Metal2 8   Metal3 11   Metal4 32   Metal5 28
    Metal Spacing  Metal2 2               Metal4 12   Metal5 4

That is the notch's inner corner. Every route between the lower leg and the strip below the partitions turns it, through the 22 um between the notch and the halo of the lower packet buffer macro, and the cells there carried up to 113 pins per 20 um tile, against 62 on average in the leg. Detailed routing continued from that state held 97 violations for three full iterations, and giving the ECO's incremental global route the global route stage's layer adjustments gave the same counts. The fix is a hard placement blockage of 95 x 60 um over the corner (plan, section Top outline), so the corner's tracks stay free for these routes. Placement moved the 114 cells of the corner out, by at most 75 um.

The tree stage's scan clock trunk replaces the path that placement's repair had buffered from the scan_clk pin to the smp_clk mux, and three sg13g2_buf_4 over 1.3 mm were left driving nothing. They are removed now, from the mux end back to the first net with another load. On run 19's placement every other figure of the tree stage stayed the same.

Run 20
------

The partition came out as in run 19 and was signed off again (``SIGNOFF PASS ddc_channel: 29 passed``). At the top, global routing needed 15 extra rounds to remove overflow (26 in run 19) and detailed routing ended clean after nine iterations, and after four more in the antenna round.

.. list-table::
   :header-rows: 1

   * - Top, slow, extracted wires before the ECO
     - Run 19
     - Run 20
   * - Setup
     - +0.984 ns
     - +1.001 ns
   * - smp_clk top sinks
     - 2.172 to 2.748 ns
     - 2.313 to 3.104 ns
   * - hclk
     - 0.864 to 0.890 ns
     - 1.075 to 1.191 ns
   * - rd_clk
     - 1.591 to 2.050 ns
     - 1.439 to 1.874 ns
   * - Slow nets in the ECO's first pass
     - 50
     - 32

Two faults ended the run:

- The latest smp_clk sink, ``u_register_bank.partition_wait[0]``, read 3.104 ns against the 3.0 ns limit. Its leaf buffer stood at y = 15 um, 410 um below its four registers. The tree builder had placed 164 leaf buffers more than 100 um from the centroid of their registers on this placement (36 on run 19's), many of them on the die's lower edge, and legalisation left them there. The tree stage now moves each such leaf, with its dummy loads, to its registers (commit 420310b). On run 20's placement 2 leaves stay over 100 um away.
- The ECO's long-net step tried to upsize the scan-only delay stage ``u_rd_clk_scan_delay.g_stage[2]``, whose net now spans over 600 um, and stopped on ODB-0368 because the cell is dont_touch. The step now leaves dont_touch cells alone (commit 374b871).

Run 21, started on commit 420310b, was stopped after eight minutes in the partition's routing because it would have met the second fault. It gave no figures.

Not run on this layout: the top's ECO routing, its sign-off, the project's checks and the hand-off.
