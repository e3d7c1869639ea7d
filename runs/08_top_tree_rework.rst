Run 08: the top's clock trees reworked
======================================

Three rebuilds of the top from its tree stage, eight threads, on the placement of run 07 (RTL at commit 4a270f9), judged by ``signoff run --only slack,electrical,clocks,antenna`` and the project's clock check (``make check-clock-tree``) on each routed layout. Each took about 16 minutes from the tree to GDS.

Run 07 had one tap for both strips of the L. The tree builder put a buffer above the partitions that drove leaves below them across a 900 um channel, which gave 0.30 ns clock edges at three coder registers and left that tap 0.48 ns before the leg's.

- 08a (commit f7f5b2f): a tap for each strip and one for the leg, each tap's trunk padded to the latest tap's mean, leaves padded to within 0.3 ns of the latest leaf, a buffer beside every packet-buffer input, and ``scan_mode`` released for slew repair. The domain skew fell to 0.699 ns, but the top's latest sink read 3.037 ns against 3.0 and rd_clk skew 0.551 ns. The leg's trunk set the insertion: eight ``sg13g2_buf_16`` 300 um apart took 1.17 ns at slow, nearly all of it in the buffers. Two registers hung 600 um from a tree buffer saw 294 ps clock edges.
- 08b (commit e1c373d, first part): the leg's trunk with a buffer every 600 um and a leaf for each straggler. The top's sinks moved to 2.19 to 2.68 ns, but the shift window broke (0.931 ns), because slew repair at global route took the ``scan_clk`` pin net, with its seven antenna diodes, for a fanout of nine and put an ``sg13g2_buf_1`` into the scan clock:

  ::

       9    0.293    0.468    0.299    0.299 ^ scan_clk (in)
       8    0.112    0.712    0.653    0.952 ^ fanout9974/X (sg13g2_buf_1)

- 08c (commit e1c373d): that net held out of repair.

.. list-table::
   :header-rows: 1

   * - Figure (project clock check flat at slow, the last two rows from signoff)
     - Run 07
     - 08a
     - 08b
     - 08c
   * - smp_clk top sinks
     - 1.97 to 2.97 ns
     - 2.56 to 3.04 ns
     - 2.19 to 2.68 ns
     - 2.21 to 2.70 ns
   * - smp_clk skew across the domain
     - 1.185 ns
     - 0.699 ns
     - 0.763 ns
     - 0.748 ns
   * - rd_clk skew
     - 0.597 ns
     - 0.551 ns
     - 0.483 ns
     - 0.459 ns
   * - Shift window, worst distance from the mean
     - 0.889 ns
     - 0.378 ns
     - 0.931 ns
     - 0.402 ns
   * - Clock pins over 150 ps of slew at typ
     - 3 pins
     - 2 pins
     - 0
     - 0
   * - Hold at the worst corner, func / shift
     - -0.334 / -0.872 ns
     - pass / -0.180 ns
     - pass / -0.702 ns
     - pass / -0.235 ns

After 08c the clock check passes every limit, and signoff's clocks check passes. What was left open on 08c: hold in shift (14 endpoints, worst -0.235 ns at fast, crossings between rd_clk and smp_clk registers that share ``scan_clk`` in shift), 25 pins over the 1 ns slew limit on routed nets, and three antenna nets. The flow had no repair after detailed routing, and none in shift mode at all.

The next run adds the hold ECO to both levels (commit 35eec7c). On run 07's top it took hold from -0.329 to +0.122 ns in func and from -0.874 to +0.109 ns in shift, and cleared every antenna net. On the partition, fast hold went from +0.008 to +0.101 ns with five cells.

The ECO work also found that the final stage wrote its fast SPEF at 0.80 times nominal, because ``adjust_rc`` scales by the ratio to its previous factor. Sign-off extracts for itself, so its figures stand. The flat checks of run 07 and the partition's fast view, which read our SPEF, did not, and are replaced by those of the next run.
