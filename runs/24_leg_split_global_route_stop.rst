Runs 24 and 25: leg tree split, top stopped at global route
===========================================================

Commit a0564a3, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone, started at 22:05. A first start on commit 5c1ab34 was stopped after five minutes to take in the partition's port buffers.

Against run 23 the run carries these changes, each aimed at one of run 23's misses or at the slow nets that the top's ECO keeps mending:

- The top's leg has two taps, split at the middle of the lower packet buffer macro. As one tap its tree's upper levels were pushed into the strip between the two macros, and the leaves below the lower macro were fed across it and back. Run 23's latest register had 0.9 mm of tree wire over the macro.
- The root buffer of every gated tree stands beside its clock gate. Before, it moved only where the gate's edge broke 0.4 ns on estimates.
- Registers that are given leaves of their own after the repeaters are placed have their nets checked again, so that a far leaf gets a repeater (run 23's 0.522 ns edge at ``clkbuf_leaf_108_clktap_leg_clock/A``).
- The scan-only delays and the nets on them are dont_touch through the tree stage's repair, so rd_clk's third delay stage stays a delay cell.
- The ECO upsizes a buffer whose input keeps an antenna violation after the diode rounds (run 23's ``wire10415``).
- The partition's output ports get an ``sg13g2_buf_4`` port buffer in place of an ``sg13g2_buf_1``. Most of the top's slow nets after routing were these pins driving the top's wires at 0.85 to 1.0 ns.

The partition was signed off (``SIGNOFF PASS ddc_channel: 29 passed``). Its figures moved with the new port buffers: setup +0.114 ns (+0.139 ns in run 23), hold +0.103 ns, power 13.70 mW, and no slow net in any of its ECO passes.

The top's tree stage gave the smp_clk sinks 2.64 to 3.09 ns at slow on estimates (mean 2.75 ns), against 2.77 to 3.20 ns in run 23. Global routing then ended with one overflow after its 100 extra iterations and the top stopped there:

::

    Metal3          308480        131078           42.49%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Horizontal congestion
        srcs: net:_00200_ net:cfg_wdata\[9\] net:clktrunk_clktap_leg_2_clock
        bbox = (914.4000, 424.8000) - (921.6000, 432.0000)

The tile lies in the strip below the partitions just right of the notch's corner. Both leg taps had a trunk of their own from the mux, so two clock wires ran through that strip where run 23 had one. Commit ef0d1f9 brings the upper tap's trunk off the leg's trunk just past the corner.

Run 25 (commit ef0d1f9, started at 23:03) repeated the partition exactly and placed the top as run 24 did. A development run of global routing on that placement with one leg trunk still ended one track short, now on Metal5 in the neighbouring tile (914.4, 439.2 um). Run 25 was stopped in the 89th extra round of its own global route.

The cause is the top's placement, not the tree. With the partition's new port buffers the top's timing-driven placement took 1,665 rounds where run 23 took 1,234 and came out longer, and global routing had 15% more demand:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 23
     - Runs 24 and 25
   * - Placement buffers from repair
     - 2,814 in 554 nets
     - 2,435 in 457 nets
   * - Legalized HPWL
     - 1,585,565 um
     - 1,696,836 um
   * - Global route demand / wire length
     - 258,398 / 2,271,211 um
     - 297,791 / 2,578,442 um
   * - Extra global routing rounds
     - 17
     - 100, one overflow left

On run 23's placement the split leg tree with two trunks routed globally in 20 rounds (development run). Commit c9d302b therefore takes the partition's port buffers back to the default, and the top's slow nets stay with the ECO for now.

Not run on these layouts: the top's routing, ECO and sign-off, the project's checks, the hand-off.
