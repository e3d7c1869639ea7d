Release 1.0's power at the workload, and the fixes for release 1.1
==================================================================

Release 1.0 spends 13.70 mW in each partition and 77.40 mW in the whole block, of which 22.62 mW is the top's own. The figures are sign-off's power on run 31's layout (commit eaa7128 design and scripts, identical to run 29's), at the workload run of the testbench, mode func, corner typ_1p20V_25C. The breakdown below is ``make report-power`` (``checks/power_breakdown.py``) on run 31's sign-off folders. It sorts sign-off's own per-instance table by cell kind and by unit, and lists each register group with the toggle rate of its outputs in the workload's activity. Combinational cells lost their hierarchy in synthesis, so the units count registers, clock gates and SRAMs.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - ``ddc_channel`` cells
     - mW
     - ``weever_ddc`` own cells
     - mW
   * - Flops
     - 1,351
     - 5.734
     - 2,309
     - 7.840
   * - Clock tree buffers
     - 337
     - 3.080
     - 703
     - 10.059
   * - Clock trunks and taps
     - 0
     - 0
     - 60
     - 0.972
   * - Clock tree dummy loads
     - 66
     - 0.114
     - 203
     - 0.529
   * - Combinational
     - 17,219
     - 3.039
     - 10,669
     - 0.868
   * - Repeaters
     - 1,530
     - 0.894
     - 3,737
     - 1.491
   * - SRAM
     - 2
     - 0.775
     - 2
     - 0.739
   * - Clock gates, hold buffers, scan-only delays
     - 75
     - 0.060
     - 397
     - 0.120
   * - Total
     -
     - 13.696
     -
     - 22.618

Clock tree and flops are 65% of the partition's power and 86% of the top's own. The largest units are the partition's ``u_decimator`` (4.57 mW in 785 flops) and the top's ``u_event_coder`` (3.34 mW) and ``u_packet_buffer`` (3.15 mW).

Why each large consumer spends it:

- Clock tree buffers. Every level and leaf of the partition's tree is an ``sg13g2_buf_8`` (237 cells, 2.95 mW), and of the top's trees and trunks an ``sg13g2_buf_16`` (595 cells, 10.6 mW), because the tree builder took the largest buffer of its list for the root and the levels and characterised its leaves with it. A leaf drives at most eight flops within 60 um, about 25 fF, which an ``sg13g2_buf_2`` drives with an edge of about 0.1 ns.
- Flops. An ``sg13g2_sdfrbpq_1`` costs about 4.3 uW at 100 MHz from its clock pin alone: ``u_registers.cfg_rdata`` spends 0.070 mW in 16 flops whose outputs never toggle. The decimator's product, operand, history and partial-sum registers (728 flops, 4.28 mW) take new data in every cycle, 0.22 to 0.35 output toggles per flop and cycle, because the shared multipliers take the I and Q phases in alternate cycles and every pipeline stage advances each cycle. A clock enable there saves nothing.
- Registers clocked while they hold. In the partition: the access address and data (21 flops, 0.002 toggles per cycle), ``cfg_rdata`` (16, 0.000), ``ring_rd_data`` (32, 0.060, a read returns in about 13% of cycles), the halves of the decimator's output word (32, each half loads every other cycle), and the envelope's ``larger``/``smaller`` and the trigger's ``previous_envelope`` (47, used every other cycle). At the top, the packet reader's FIFO (260 flops, 0.020), the event headers, counters, time stamp seconds, trigger stretch and bridge read data and the writer's queue entries (about 310 flops at 0.000) hold almost always.
- Repeaters. In the partition they serve the kit's fanout limit of 8 on the decimator's operand and sample nets, and at the top the long buses across the L. Their data toggle little, and no change of their count is in sight.
- SRAM. Each macro is enabled only in a cycle with an access already (the ring's ``A_MEN`` high 20% and 16% of the time, the packet buffer's ports 17% and 21%), and the macros' clock power is conditional on the enable in their Liberty.
- Dummy loads. The tree builder adds them to balance its branches: 66 cells in the partition, 203 at the top (0.53 mW, most of it in 25 ``sg13g2_buf_16`` and 19 ``sg13g2_buf_8``).

Candidate fixes and their estimates
-----------------------------------

Each estimate was made before the fix was built. "Swap" is sign-off's own power script rerun on run 31's final database with the cells swapped and the same parasitics and activity. "Tree" is the tree stage rerun on run 31's placement with the new settings and its power estimated on placement wires with the same activity (run 31's tree estimated the same way: 13.87 mW in the partition, 21.86 mW at the top).

.. list-table::
   :header-rows: 1

   * - Fix
     - Level
     - Estimate
     - Taken
   * - Leaves ``sg13g2_buf_2``, levels ``sg13g2_buf_4`` (swap)
     - partition
     - 12.38 mW, -1.32 mW
     - as the tree below
   * - Tree from ``sg13g2_buf_2`` and ``sg13g2_buf_4``, 150 um between buffers, no dummy loads (tree)
     - partition
     - 12.14 mW, -1.73 mW; skew 0.36 ns (run 31: 0.31 ns), insertion 1.62 to 1.98 ns (1.43 to 1.74 ns)
     - yes
   * - Leaves ``sg13g2_buf_4``, levels ``sg13g2_buf_8`` (swap)
     - top
     - 18.18 mW, -4.44 mW
     - as the tree below
   * - Leaves ``sg13g2_buf_4``, levels ``sg13g2_buf_8`` under an ``sg13g2_buf_16`` root, no dummy loads (tree)
     - top
     - 17.03 mW, -4.83 mW; ``smp_clk`` top sinks 2.60 to 3.06 ns (run 31: 2.66 to 3.11 ns), skew 0.454 ns (0.451 ns)
     - yes
   * - Leaves ``sg13g2_buf_2``, levels ``sg13g2_buf_4`` under an ``sg13g2_buf_8`` root (tree)
     - top
     - 16.60 mW, -5.26 mW, but ``smp_clk`` top sinks up to 3.31 ns
     - no, the 3.0 ns insertion limit
   * - Clock enables on the partition's registers that hold
     - partition
     - about -0.4 mW (90 flop-equivalents of clock pin power, less 7 clock gates)
     - see below
   * - Clock enables on the top's registers that hold
     - top
     - about -2.4 mW (570 flops)
     - no: the top's target is met without it, see below
   * - SRAM enables on access only
     - both
     - 0
     - already so

Both levels' targets follow from the trees alone on these estimates: 12.0 mW in the partition (run 31's 13.70 mW scaled by the estimated 12.14 over 13.87) and about 17.6 + 4 x 12.0 = 65.6 mW for the whole block, against 12.3 and 69.6 mW.

Run 32: the smaller trees on trial
----------------------------------

``make signoff`` (no ``--record``) from a clean clone of commit 75c9aed, which builds both levels' trees from the smaller buffers, places and sizes the scan-only delay lines once in the top's tree stage, and gave the partition's output ports ``sg13g2_buf_4`` port buffers so that the top's slow nets at those pins would go at their cause.

The partition signed off on everything but the record check, whose figures had moved as intended:

::

    fail power_mw: 11.983, recorded as 13.696 (within 0.274)
    SIGNOFF FAIL ddc_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its power fell by 1.71 mW, close to the 1.73 mW estimated on run 31's placement, nearly all of it in the tree (1.545 mW against 3.194 mW with the dummy loads). Setup was +0.210 ns, hold +0.100 ns, the skew at the port registers 0.220 ns against sign-off's 0.5 ns, the clock-pin slew at typical 104 ps against 150 ps, and the register skew 0.398 ns against 0.6 ns.

The top did not get through global routing. With the stronger port buffers the top's placement repair buffered 97 fewer nets, and the top placed 10.6% longer, as in runs 24 and 25:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 31
     - Run 32
     - Run 32's partition views, outputs back at ``sg13g2_buf_1`` (development run)
   * - First placement repair
     - 2,814 buffers in 554 nets
     - 2,435 in 457 nets
     - 2,822 in 554 nets
   * - Legalized HPWL
     - 1,585,565 um
     - 1,753,497 um
     - 1,633,259 um
   * - Extra global routing rounds
     - 16
     - 38
     - not run

Global routing in the crowded strip above the partitions then detoured the tree nets of ``clktap_above``: the trunk's last wire, 640 um long, and a tree level of 340 um each took about 1.5 ns on their global routes (guides of 3,400 and 4,000 um over Metal2 and Metal3). The latest registers of that tap moved 2.9 ns later, and the global-route stage's hold repair met 204 endpoints at -4.05 ns. The run was stopped there after 30 minutes, and commit c381c75 takes the port buffers back to ``sg13g2_buf_1``. The top's slow nets at the partitions' output pins therefore stay with the ECO, which gives each a strong driver after routing.

Run 33: release 1.1
-------------------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone of commit 7c0283c, started at 11:18. Against run 32 it carries the partition's clock gates (commit d1d8f75, with the equivalence check of commit cb69e12), the port buffers back at ``sg13g2_buf_1``, the trial tree of the placed abstract on the tree stage's buffers, and the partition outline frozen at 226 rows. A partition run of the gated RTL before the outline was frozen (development run on commit c381c75) came out one row taller and failed its outline goal at 823,580 um2, with 11.567 mW.

The partition
~~~~~~~~~~~~~

::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ddc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - ``ddc_channel``
     - Run 29 (release 1.0)
     - Run 33
   * - Power at the workload
     - 13.696 mW
     - 11.600 mW (-15.3%)
   * - Clock tree buffers and dummy loads
     - 3.194 mW, 403 cells
     - 1.544 mW, 356 cells
   * - Flops
     - 5.734 mW
     - 5.276 mW
   * - Clock gates
     - 0.032 mW, 21
     - 0.060 mW, 28
   * - Combinational, repeaters, hold buffers, SRAM
     - 4.736 mW
     - 4.719 mW
   * - Setup / hold, worst of every mode and corner
     - +0.139 / +0.100 ns
     - +0.097 / +0.100 ns
   * - Register skew / port-register skew, slow
     - 0.312 / 0.178 ns
     - 0.333 / 0.208 ns
   * - Clock-pin slew at typical
     - 77 ps
     - 93 ps
   * - Mean clock arrival, slow
     - 1.439 ns
     - 1.626 ns
   * - Placed cells / cell area
     - 20,850 / 279,566 um2
     - 20,939 / 274,551 um2
   * - Hold cells (share of cell area)
     - 54 (0.32%)
     - 143 (0.89%)
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - Static IR drop
     - 0.044%
     - 0.040%

The trees saved 1.65 mW, as estimated, and the clock gates 0.46 mW, against 0.4 mW estimated: the flops' share fell by 0.46 mW for 0.03 mW more in the gates. The worst setup path is now the ring read path into ``ring_rd_data[21]``, +0.097 ns at slow, which lost its clock reconvergence credit behind the new clock gate (row P1 of Weever-DDC design review). The mutant draw changed with the trigger's file. Two survivors are new at this level: ``u_trigger.previous_envelope[1]`` stuck at 1 in the trigger's comparison, which no run of the locked testbench shows, and, among the control mutants, ``u_ring.read_returning`` never reset, which the top's draw of release 1.0 already held and the test plan shows to change no port. The third, the inverted clock of a coefficient gate, is release 1.0's.

The top
~~~~~~~

The top's placement came out 3.0% longer than run 31's (legalized HPWL 1,633,633 um against 1,585,565 um, with the same placement repair counts), global routing needed 40 extra rounds (16 in run 31) and routing took 61 minutes (42). The ECO's first pass found 42 slow nets (12 in run 29), 19 of them at a partition pin or an edge diode, and its rerouting ran 74 minutes, mostly in detailed routing's single-threaded tile iterations (4,132 violations after the first, 92 after the fifth, none after the eleventh). The top then signed off:

::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS weever_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record
    FAIL clock_tree: 2 limits missed: func slow clock-path slew 0.547 ns > 0.5 at 1 pins (u_packet_buffer.u_sram_low.u_macro/B_CLK); shift slow clock-path slew 0.547 ns > 0.5 at 1 pins (u_packet_buffer.u_sram_low.u_macro/B_CLK)
    ddc_channel: exit 0
    weever_ddc: exit 0
    checks: exit 1
    power: exit 0

.. list-table::
   :header-rows: 1

   * - ``weever_ddc``
     - Run 29 (release 1.0)
     - Run 33
   * - Whole block at the workload
     - 77.40 mW
     - 64.56 mW (-16.6%)
   * - Top's own, of which clock trees
     - 22.62, 11.56 mW
     - 18.16, 7.01 mW
   * - Setup / hold at sign-off
     - +0.711 / +0.040 ns
     - +0.968 / +0.081 ns
   * - Flat timing, setup / hold
     - +0.121 / +0.027 ns
     - +0.085 / +0.064 ns
   * - smp_clk top sinks / across the domain, slow
     - 2.32 to 2.79 ns / 0.503 ns
     - 2.39 to 2.88 ns / 0.580 ns
   * - Shift window against the mean, early / late, slow
     - 0.488 / 0.279 ns
     - 0.499 / 0.297 ns
   * - Worst clock-path edge
     - 0.347 ns
     - 0.547 ns (``rd_clk`` at the lower packet buffer, failing); smp_clk 0.302 ns, hclk 0.238 ns
   * - Hold cells at the top
     - 367, 1.86%
     - 405, 2.10%
   * - Static IR drop
     - 0.138%
     - 0.133%

The top's own power fell by 4.46 mW, against 4.83 mW estimated, and its trees by 4.55 mW; the repeaters, hold cells and combinational cells of the longer placement took back 0.13 mW. The lower packet buffer hangs on copies of the nearest leaf of each of its two trees (``clock_macros_attach``), placed at that leaf. With release 1.0's trees the copy was an ``sg13g2_buf_16``; now the nearest ``rd_clk`` leaf is an ``sg13g2_buf_4`` 455 um from the macro, and the copy drives the whole run to ``B_CLK``, 0.547 ns at slow. Sign-off's own slew check passes the pin against the macro's Liberty limit (0.540 of 0.595 ns), but the project's clock-path limit of 0.5 ns fails, so ``make signoff`` exits 1. Commit 2984060 makes a copy over 150 um from its pin an ``sg13g2_buf_16``. The tree stage rerun on run 33's placement gives both far copies of the lower macro that cell and leaves the tree's figures as they were; no routed run has it yet.

The top's antenna check now judges the partitions' inputs through the abstract's pin figures and finds no net; release 1.0's sign-off noted them as not checked.

Release checks on run 33's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the partition: SIGNOFF PASS, 30 checks with the record. On the top: SIGNOFF PASS, 31 checks with the record. ``make handoff``: PASS, 132 files (197 MB); every signal pin of both LEFs states its antenna areas (119 and 284 pins), and the partition's views are within 0.023 ns of flat timing against 0.025 ns.

The stricter copy of the kit's antenna deck (section ihp-sg13g2 of the sign-off command's notes on closing), run by hand on run 33's top GDS at six threads, reports no marker; on run 31's GDS it marked the one gate at 200.16.

Run 34: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone of commit 15f7bd2, started at 15:42 and finished at 16:58 with exit 0 (1 hour 16 minutes). Against run 33 it carries commit 2984060, which makes a macro's clock copy over 150 um from its pin an ``sg13g2_buf_16``; the rest is documents.

The partition's final netlist and DEF are byte for byte those of run 33, and so are its figures (11.600 mW, setup +0.097 ns, hold +0.100 ns). The top's placement is also run 33's (legalized HPWL 1,633,633 um). Its tree stage gives the two far copies of the lower packet buffer's clocks the new cell and leaves every other tree figure as in run 33:

::

    CLOCK u_packet_buffer.u_sram_low.u_macro on a copy of clkbuf_4_1__f_clktap_below_clock, 405.3 um away, sg13g2_buf_16
    CLOCK u_packet_buffer.u_sram_low.u_macro on a copy of clkbuf_leaf_68_rd_clk_root, 455.3 um away, sg13g2_buf_16

From global routing on, the runs part. Global routing needed 43 extra rounds (40 in run 33), main detailed routing 17 minutes (50), and the ECO's first pass found 31 slow nets (42), 22 of them at a partition pin or an edge diode, and rerouted in 8 minutes (74). The shift pass found 8. Both levels then signed off and every project check passed:

::

    SIGNOFF PASS ddc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS weever_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS clock_tree: insertion, skew, the shift window and clock-path slew within their limits
    PASS flat_timing: worst setup 0.089 ns, worst hold 0.047 ns over 6 sessions
    PASS gating_equivalence: 6 proofs, every output equal to release 1.0 from reset
    ddc_channel: exit 0
    weever_ddc: exit 0
    checks: exit 0
    power: exit 0

.. list-table::
   :header-rows: 1

   * - ``weever_ddc``
     - Run 29 (release 1.0)
     - Run 33
     - Run 34 (release 1.1)
   * - Whole block at the workload
     - 77.40 mW
     - 64.56 mW
     - 64.51 mW (-16.7%)
   * - Top's own, of which clock trees
     - 22.62, 11.56 mW
     - 18.16, 7.01 mW
     - 18.11, 6.99 mW
   * - Setup / hold at sign-off
     - +0.711 / +0.040 ns
     - +0.968 / +0.081 ns
     - +0.960 / +0.063 ns
   * - Flat timing, setup / hold
     - +0.121 / +0.027 ns
     - +0.085 / +0.064 ns
     - +0.089 / +0.047 ns
   * - smp_clk top sinks / across the domain, slow
     - 2.32 to 2.79 ns / 0.503 ns
     - 2.39 to 2.88 ns / 0.580 ns
     - 2.39 to 2.89 ns / 0.526 ns
   * - Shift window against the mean, early / late, slow
     - 0.488 / 0.279 ns
     - 0.499 / 0.297 ns
     - 0.494 / 0.246 ns
   * - Worst clock-path edge, slow
     - 0.347 ns
     - 0.547 ns (``B_CLK``, failing)
     - 0.390 ns in shift (``u_rd_clk_scan_delay.g_stage[0].u_delay/A``); func: smp_clk 0.302, rd_clk 0.295, hclk 0.249 ns
   * - Hold cells at the top
     - 367, 1.86%
     - 405, 2.10%
     - 355, 1.85%
   * - Placed cells at the top
     - 19,310
     - 19,287
     - 19,231
   * - Static IR drop
     - 0.138%
     - 0.133%
     - 0.131%

The far copies now keep every ``rd_clk`` edge within 0.295 ns at slow, and the lower packet buffer's ``B_CLK`` no longer limits the clock check. The worst clock-path edge of the block is the input of the ``rd_clk`` scan-only delay line in shift, 0.390 ns, behind the buffer that the tree stage upsizes ahead of the line. The ECO's shorter rerouting is not a result of the change: with the same placement and a different global route, the first rerouting reached no violation after four optimization iterations, the router's 0th to 3rd (4,035, 306, 222 and 0 violations), where run 33's needed twelve, the 0th to 11th, of which the 5th to 11th were single-threaded tile iterations (4,132 violations after the 0th, 92 after the 5th, none after the 11th).

Release checks on run 34's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the partition: SIGNOFF PASS, 30 checks with the record. On the top: SIGNOFF PASS, 31 checks with the record. ``make handoff``: PASS, 132 files (197 MB); every signal pin of both LEFs states its antenna areas (119 and 284 pins), and the partition's views are within 0.020 ns of flat timing against 0.025 ns:

::

    Paths through the pins of ddc_channel (ns), tolerance 0.025
    mode   corner setup_view setup_flat    diff  hold_view  hold_flat    diff
    func   slow        2.322      2.320   0.002      0.362      0.342   0.020
    func   fast        1.876      1.875   0.002      0.127      0.117   0.010
    shift  slow        5.609      5.702  -0.093      0.363      0.343   0.020
    shift  fast        7.517      7.556  -0.039      0.127      0.117   0.010
    PASS view_timing: no view optimistic by over 0.025 ns in 4 sessions

The stricter copy of the kit's antenna deck, run by hand on run 34's top GDS at six threads (8 minutes), reports no marker, as on run 33's.

Run 35: the same design again
-----------------------------

``make signoff PNR_THREADS=8`` without ``--record`` in a fresh clone of commit d273ed3, which differs from release 1.1 (commit 4bf55e8) in documents only, from 17:40 to 18:46 with exit 0. Both levels passed sign-off with the record check against run 34's figures:

::

    SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS weever_ddc: 31 passed; not applicable: frozen, rebuilt, faults
    ddc_channel: exit 0
    weever_ddc: exit 0
    checks: exit 0
    power: exit 0

At both levels the final netlist and DEF are byte for byte those of run 34, and the parasitics differ only in their date line. The GDS files were not compared beyond the DEF.
