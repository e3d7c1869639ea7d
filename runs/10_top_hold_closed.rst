Run 10: top hold closed, slew opened
====================================

Commit 44155e5 with the ECO of commit 2b5517e, eight threads, on the placement of run 09. The tree stage split one net over the fanout limit (``CLOCK 1 copies of tree buffers split nets over the fanout limit``) and gave ten stragglers leaves of their own. The ECO's first pass padded 212 smp_clk and 18 rd_clk leaves, and the later passes padded none. Judged by ``signoff run --only slack,electrical,clocks,antenna`` and the project's clock and flat timing checks.

::

    OPEN  electrical   7 of 19 items passed
            fail slew/func/slow_1p08V_125C: 34 pins over; worst _22593_/B1 2.887 ns (at most 1)
            fail capacitance/func/slow_1p08V_125C: 8 pins over; worst wire10255/X 445.1 fF (at most 300)
    PASS clock_tree: insertion, skew and the shift window within the specification's limits
    PASS flat_timing: worst setup 0.055 ns, worst hold 0.057 ns over 6 sessions

Hold passed in both modes at every corner, and slack, antenna and clocks failed only on their stale pending rows. The clock check passed with the smp_clk domain at 0.798 ns against 0.8, the top's sinks from 2.144 to 2.847 ns, rd_clk skew 0.434 ns and the shift window at 0.61 ns.

Slew was worse than in run 09. With 30% slew margin, the ECO's repair added more long-wire buffers, and some of them cannot stand where repair puts them, in the channels between the partitions, which hold no rows. Legalisation moved ``wire10255``, an ``sg13g2_buf_1``, to the far end of a 900 um run across a channel, where it drove 445 fF. The domain skew was set by registers that the tree builder hung on nets between tree levels, such as ``u_register_bank.partition_wait[0]`` on a fifth-level net of the leg tap, one buffer earlier than the leaves.

Fixes for run 11 (commit 61e1f3e): the ECO's margin is back at 20%, its buffers of drive 1 or 2 on nets over 600 um become ``sg13g2_buf_8`` before hold repair, and its first pass gives every register on a net between tree levels a leaf of its own before the padding.
