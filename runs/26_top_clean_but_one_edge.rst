Run 26: top clean in sign-off, one clock edge left in the project's check
==========================================================================

Commit c9d302b, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone, started at 23:29. It carries the tree and ECO changes of runs 24 and 25 (the leg's two taps on one trunk, gated roots beside their gates, far stragglers repeated, scan delays held from the tree stage's repair, antenna gates upsized by the ECO) with the partition as in run 23.

The partition came out identical to runs 19 to 23 and was signed off. The top placed as in run 23, global routing needed 17 extra rounds (demand 256,422 against 258,398 in run 23), the main detailed routing about 40 minutes, and the ECO's three passes ended with no antenna net: three long-wire buffers had their antenna pins upsized in the first pass. The ECO found 12 slow nets in its first pass (36 in run 23) and none after.

The top's sign-off failed on one item only, and that item is the pending row that named run 23's antenna net:

::

    FAIL  antenna      1 of 2 items passed, 310 s
            fail pending/*: nothing fails under the pending row weever_ddc:antenna: remove the row
    SIGNOFF FAIL weever_ddc (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

Every other check of both levels passed, and in the project's clock check the top's insertion, the skews and the shift window are now within their limits. One clock-path edge is left:

::

    FAIL clock_tree: 1 limits missed: shift slow clock-path slew 0.800 ns > 0.5 at 2 pins (u_rd_clk_mux.u_mux/A1)

The rd_clk scan-only delay line stands in the strip between the packet buffer macros, at (382, 876) um, and its clock mux at (850, 1054) um. With its last stage kept a delay cell, that weak driver now drives the 650 um run to the mux. In run 23 an ``sg13g2_buf_2`` drove it. The hclk line is 390 um from its mux and stays under the limit.

.. list-table::
   :header-rows: 1

   * - Top, slow unless named
     - Run 23
     - Run 26
   * - smp_clk top sinks
     - 2.512 to 3.035 ns
     - 2.312 to 2.797 ns
   * - smp_clk across the domain
     - 0.523 ns
     - 0.512 ns
   * - Latest smp_clk sink, before the ECO / after it
     - 2.964 / 3.038 ns
     - 2.754 / 2.766 ns
   * - Shift window against the scan_clk mean (early / late)
     - 0.844 / 0.266 ns
     - 0.309 / 0.244 ns
   * - Worst clock-path edge, func / shift
     - 0.522 / 0.522 ns
     - 0.361 / 0.800 ns
   * - Slow nets in the ECO's passes
     - 36, 3, 0
     - 12, 0, 0
   * - Antenna nets after the ECO
     - 1
     - 0
   * - Setup / hold at sign-off
     - +0.984 / +0.038 ns
     - +0.779 / +0.068 ns
   * - Flat timing, setup / hold
     - +0.121 / +0.055 ns
     - +0.121 / +0.043 ns
   * - Hold-buffer area at the top
     - 2.86%
     - 1.62%
   * - Power
     - 77.46 mW
     - 77.39 mW (IR drop 0.135%)
   * - Placed cells, both levels
     - 102,973
     - 102,666 (top 19,266)

The summaries are in ``runs/signoff/weever_ddc_run26.txt``, ``runs/signoff/project_checks_run26.txt`` and ``runs/signoff/worst_paths_run26.txt``, and the figures in ``runs/signoff.csv``. Commit 1d3eca6 removes the stale antenna row and the three clock rows that now pass, and leaves one row for the edge above. The ECO's first pass now moves each scan-only delay line beside its clock mux (run 28).

Not run on this layout: ``signoff run --release``, the hand-off and the stricter antenna deck.
