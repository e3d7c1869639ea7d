Weever-DDC release notes
========================

Release 1.2.1 (not released)
----------------------------

Release 1.2.1 is to be release 1.2's function with two faults mended, the decimator's product width and the bridge's answer under reset skew, a new partition layout, and release 1.1's top flow followed by an ECO stage that builds the same layout every time and passes every sign-off and project check. It has not been declared. Run 51, the recorded clean run of commit 801e1be (run record 48), built a partition that passed sign-off in the run, and a top whose sign-off failed only on two rows of the pending list that named run 49's clock-slew miss, which run 51 no longer has, while the project's clock-wire check failed on a net whose sink the ECO had sized up in place. Commit bd64bd2 mends both without changing a file that builds the layout. On run 51's layout from that commit both levels give SIGNOFF PASS, every project check passes, ``signoff run --release`` passes on both levels and ``make handoff`` passes; run 52, a second clean run of commit 801e1be, built identical final netlists, DEF and databases. Release 1.2.1 will be the commit whose recorded clean run exits 0. Release 1.2 (commit be8d7fc) fails sign-off when it is rebuilt. Until release 1.2.1 is declared, release 1.1 (commit 4bf55e8) is the last release whose commit rebuilds a layout that passes every check; release 1.2's layout of run 36 passed, but its commit does not rebuild it, and its hand-off should not be used.

Release 1.2 rebuilt
~~~~~~~~~~~~~~~~~~~

A rebuild of commit c4a1bd5, whose design and scripts are release 1.2's, from a clean checkout with an empty build folder (``make signoff PNR_THREADS=8``, 03:43 to 05:56 UTC on 2026-12-28) exited 2. Its partition passed with run 36's figures, and it rebuilt release 1.1's top exactly (the start database's checksums equal run 34's), but from the ECO's edit stage on it did not repeat run 36: 686 cells added against 685, 1,936 nets rerouted against 1,902, setup +0.625 ns against +0.665 ns. The ECO's top failed sign-off on hold at fast: -0.020 ns in func (``u_event_coder.u_packer.accumulator[94]`` to ``accumulator[95]/SCD``, 3 endpoints) and -0.042 ns in shift (``u_packet_buffer.u_reader.read_gray[1]`` to ``g_pointer_sync[1].u_read_sync.stage[0]/D``, 7 endpoints), and ``checks/flat_timing.py`` failed with them. The ECO stage had read -0.004 and -0.006 ns there and gone on. Release 1.2's layout from run 36 passed sign-off, but a release is what ``make signoff`` rebuilds from its commit, and release 1.2's commit does not rebuild a layout that passes.

What changed so far, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run record 37 has the evidence for the first two changes, run record 38 for the third, run record 42 for the next two, run record 45 for the sixth, run record 46 for the next five, run record 47 for the next two, and run record 48 for the last two.

- Repeatable ECO (commit a4ae96a). The edit stage swept the gates and nets that the ECO leaves driving nothing in an order sorted on their Tcl names, which are memory addresses. The database hands freed places to later cells and nets in the order they were freed, so two builds from the same start database parted at the sweep, and ``repair_design`` named and ordered its buffers differently from there on. The sweep now sorts by name. Two builds from one start database were identical at each of the stage's 50 steps, and two clean runs (runs 38 and 39) built the same final netlist, DEF and database as those two builds.
- Every endpoint judged (commit a4ae96a). The repair passes judged only the endpoints on nets that the ECO changed; both misses of the rebuild were on endpoints that it did not touch. The passes now judge every register, macro and partition input (11,140 pins) and every path end through each corner's worst slack, at slow, typical and fast, on parasitics extracted as sign-off extracts them (capacitance alone 12% up and down; release 1.2 scaled resistance and capacitance by 11%), mend hold with a delay cell in free sites beside the endpoint, moving no cell, route the change and judge again, up to three rounds, and stop with an error on a miss that is left. A closing check in both modes stops the build on any endpoint short; ``make check-eco-timing-bad`` shows it stopping. In runs 38 and 39 sign-off passed with hold +0.0555 ns and setup +0.517 ns, and flat timing passed.
- Release 1.1's clock wires (open). In runs 38 and 39 the detailed router rerouted 38 of release 1.1's clock nets whose pins the ECO does not change, among them the upper leg's trunk, which came out on lower layers with a clock-path slew of 0.518 ns at slow at ``clktap_leg_upper/A`` against the project's limit of 0.5 ns, so the project's clock check failed and both runs exited 2. ``checks/eco_clock_wires.py`` (``make check-eco-clock-wires``, in ``make signoff``) now fails any ECO layout that changes the wires of a clock net with unchanged pins. No way of keeping the wires has worked yet, and none is in the flow: the detailed router does not read the dont-touch flag; special nets for the whole route left violations that the router could not clear and stopped it with DRT-0300; and putting the wires back after each route, with the nets beside them routed again, left shorts between the put-back wires and other nets (275 and 1,278 overlaps in two trials), most likely because the router reads the design once in a session and did not see the wires put back. Commits dda17ff and ce94204 carry such a put-back, build layouts with shorts and must not be used; the commit after them takes it out. Run record 38 has the trials.
- Clock trunk (commit abd19cb). The trunk was not moved by the detailed router, as run record 38 supposed, but by the incremental global route that ends each pass's edits: where the changed nets made overflow it routed other nets again and took their wires off, 108 untouched nets on run 38's edit stage, the trunk and two clock leaves among them, and the detailed route then laid the trunk on lower layers. With ``-allow_congestion`` the global route takes the wires off none of them. Run 42, a clean run of commit abd19cb, gave SIGNOFF PASS at both levels with setup +0.507 ns and hold +0.0565 ns, and the clock check passed (worst clock-path slew 0.302 ns in func and 0.412 ns in shift, at slow).
- Release 1.1's clock wires (still open). In run 42 the detailed router moved 30 of release 1.1's clock nets with unchanged pins where it cleared violations beside the ECO's wires, none by more than 6.0 um of length (mostly short pieces of Metal2 moved up to Metal4), so ``checks/eco_clock_wires.py`` failed and the run exited 2. Holding the clock wires as special wires in a route session of its own, from the DEF or from the database, stalled at about 25 violations between the held wires and rerouted signal nets, and is not in the flow (run record 42).

- Release 1.1's clock wires held (commit 0d9d0cc, not yet shown on a full build). Before each detailed route, the clock nets that still have release 1.1's wires get FIXED paths, which the router does not rip up, and ROUTED paths again after the route. New and moved cells are legalised clear of the held Metal2 wires. Held wires that the global router takes off are put back. On run 45, an ECO-only build of the edit stage, the route ended with 0 violations, and ``checks/eco_clock_wires.py`` found 784 clock nets kept, 17 with changed sinks and none rerouted (run record 45). No clean run of commit 0d9d0cc has been made.
- Decimator products (commit 2c12bec). The decimator truncated each product to 27 bits, so a coefficient of -32768 times a sample of -2048 (+2^26) wrapped to -2^26, and with ``COEF[2] = COEF[3] = 0x8000`` and ``adc_data`` held at 0x800800 every ring word read 0x8000_8000 where Weever-DDC interface, section Polyphase decimator, gives 0x7FFF_7FFF. The products are now 28 bits wide. The partition's RTL changes, so the partition gets a new layout. Release 1.2's bench gains ``+test=reload,full_scale``, checked against the model at both levels, and the partition's configuration now runs release 1.2's bench.
- Bridge answer under reset skew (release 1.2's RTL patch, commit fabc0fc). An ``smp_rst_n`` assertion that reached ``bridge_acknowledge`` 0.3 ns before the request and ``hclk_ready`` synchronizers reloaded the answer that hclk was taking, so a read ended OKAY with 0 and a refused write OKAY. The answer now loads only from terms that a reset can lower and never raise. ``checks/bridge_reset_skew.sh`` passes on the patched RTL and fails on release 1.1's.
- Crossing reasons and pointer bounds (commit 8f01646). The reasons now state that the bridge's holding registers, its answer and the queue entries load at the same edge as the request, the acknowledge and the queue count, and the bound that each relies on. The 5 ns pointer bounds are derived from the queue count's 20 ns lead over the write pointer.
- Parasitics (commit 2c12bec). The final and hold-ECO parasitics are scaled as sign-off extracts them: capacitance 12% up and down, resistance as extracted, in place of 11% on both.
- The top on the new partition. Run 46 built the new partition, which signed off with setup +0.166 ns, hold +0.103 ns and 11.70 mW and failed only the record check on a moved count. Release 1.1's top flow on its views placed 3.1% longer than run 34, and its global route detoured three tree nets of ``clktap_above`` to about 4,100 um each, so hold fell to -5.32 ns and setup to -6.05 ns, and the run was stopped (run record 46).
- Clock routes taken alone (commits 9c162a9 and 0075cd0). The top's global-route stage also routes every clock net alone on the empty grid, in a session of its own, and a clock net whose route among the signals is longer than 1.25 times its route alone plus 20 um takes the route alone. 10 of 706 clock nets do so, the three ``clktap_above`` nets at 338 to 461 um; hold before repair has 2 violating endpoints where it had 184, the stage ends at setup +0.705 ns with 229 hold buffers where it had 705, and the detailed route ends with 0 violations (run record 47). From this stage on, the top's base flow is no longer release 1.1's.
- The top's timing passes (commits ff38964 and 93d751c). Their incremental global routes allow the congestion that the alone clock routes leave and that the detailed route clears, and after each ``repair_design`` a buffer that drives only antenna diodes is removed, with its diodes put back on the net that feeds it. The ECO's frozen exceptions are written again from the head's edit stage (commit 2b39f16, and again from run 51's in commit 7eb8c88: 35 new flops and 351 removed cells).
- Clock trees (commit 801e1be). A ring or packet buffer macro joins only a leaf that drives registers: in run 49 the partition's second ring macro took a buffer that drives four clock gates, so its clock came 0.72 ns before the mean of the registers and the partition's smp_clk skew was 0.888 ns against 0.6 ns (0.384 ns in run 51). The top's tree stage moves a register that stands more than 300 um from the others of its leaf to a nearby leaf of the same clock root: in run 49 ``u_event_coder.tag_valid[1]`` hung 970 um from its leaf buffer and saw 193.33 ps at typical against sign-off's 150 ps (the top's worst register clock pin is 82.4 ps in run 51).
- Clock-wire check (commit bd64bd2). ``checks/eco_clock_wires.py`` counts a clock net as changed also where its driver or a sink changed cell, place or orientation, as the ECO's own rule does: in run 51 the ECO sized ``u_register_bank.partition_coefficient`` up in place, routed its leaf again, and the check, reading pin names only, failed on it.

Release 1.2.1 will be the commit whose recorded clean run exits 0 with every sign-off and project check passing, the check that release 1.1's clock wires are kept among them; two clean runs of commit 801e1be, runs 51 and 52, already build the same layout. ``ID`` stays 0x5744_4302, since the function is unchanged.

Release 1.2
-----------

Release 1.2 adds the ``PPS_PERIOD`` register (0x034), ``STATUS`` bit 3 and the ``ID`` value 0x5744_4302 of Weever-DDC interface, section Release 1.2 addition, so that software can turn an event's ``SECONDS`` and ``CYCLES`` into time while the sample oscillator drifts with temperature. Nothing else seen at the ports changes. The change is a functional ECO on release 1.1's routed top, described in Weever-DDC release 1.2 ECO, and the partition is release 1.1's, untouched.

Release 1.2 is the commit that first carries this section: the design and flow of commit 998e6ac, the cell-kinds report of commit 1ff0822, and run 36's figures in ``runs/signoff.csv``. Run 36, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit 998e6ac, rebuilt release 1.1 (the top's final netlist, DEF and database identical to run 34's), applied the ECO to its top and signed off the partition and the ECO's top. It exited 2 after 2 hours 11 minutes at eight threads, because the cell-kinds report (``make report-cells``, a listing and not a sign-off check) could not classify the ECO's 471 new gates and strong drivers. Every sign-off check and every other project check passed: SIGNOFF PASS for ``ddc_channel`` (29 checks) and for the ECO's top ``weever_ddc_eco`` (31 checks), with every goal met. Commit 1ff0822 taught the report the ECO's names, and ``make report-cells`` from it on run 36's layout passes. ``signoff run --release`` passes on both levels of its layout (30 checks for ``ddc_channel``, 32 for ``weever_ddc_eco`` with the record check), and ``make handoff`` wrote and checked the hand-off with the ECO's top (135 files, 201 MB; the top's views within 0.020 ns of flat timing; every pin of the top's LEF equal to release 1.1's in name, order, direction, use and shapes, and the one other difference the gate area that ``hresetn`` reaches, 0.3614 um2 in release 1.1 and 0.9061 um2 now). The committed RTL, testbench, vectors and every script that builds release 1.1 are unchanged; release 1.2's RTL, testbench and model changes are the patches in ``eco/``. A later commit that changes the RTL, the patches, constraints, flow scripts, checks or sign-off configuration is no longer release 1.2 and must say so here.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Specification. Weever-DDC interface gains the section Release 1.2 addition, which settles the first counted edge after reset, an edge lost to a ``SECONDS`` write, an interval of 2^32 cycles or more, a read in the cycle of a load, reset in mid-second, and how software pairs ``PPS_PERIOD`` with ``SECONDS``.
- RTL. ``eco/rtl.patch`` adds ``pps_period``, ``period_valid`` and ``edge_seen`` to ``time_stamp``, reads them through ``register_bank`` and changes ``ID`` in ``ahb_slave``. The top's synthesis with release 1.1's settings gives 14,516 cells against 14,352.
- ECO. ``make`` rebuilds release 1.1, then the stage of ``flow/weever_ddc_eco`` finds the 34 changed and 34 new registers with an ABC miter of the two synthesized netlists, copies their fan-in cones into release 1.1's final routed database (reusing 558 database nets that ABC proves equal to cone nets, so 449 gates are copied), sweeps the gates left driving nothing, places the new cells beside their loads with every release 1.1 cell locked, hangs the new flops on existing smp_clk leaves and chains 8 and 9, and repairs and reroutes only the nets that it touched. The run record of run 36 has the details and the trials that led to them.
- Testbench and model. ``eco/tb.patch`` and ``eco/model.patch``, written from the specification, add runs for every case of the release 1.2 addition and for release 1.1's two mutant survivors (Weever-DDC test plan, section Release 1.2 tests). The 2^32-cycle case needs a deposit into the RTL's counter, so it runs as ``checks/pps_wrap.sh`` in ``make signoff`` rather than in the sign-off's bench.
- Sign-off. ``signoff/weever_ddc_eco.toml`` signs off the ECO's top with release 1.1's limits, a ``[frozen]`` table on release 1.1's final top (ports, pins, pin order, outline, placement and clock tree, with the removed cells and new flops as exceptions), and goals for power (69.6 mW), throughput (8,218 cycles), trigger latency (10 cycles), cells added (at most 1,400, twice the plan's estimate) and cells moved (none). ``make signoff`` signs off this configuration in place of release 1.1's top, and runs the project's checks on the ECO's layout and the patched RTL. CI adds ``signoff run --only lock,design,bench`` of it on the patched copy.
- Review. The ECO plan and its first trials were read for faults separately from their design. The 13 findings are rows E1 to E13 of Weever-DDC design review, each with its fix or the reason for none.

The ECO in figures
~~~~~~~~~~~~~~~~~~

From run 36's frozen check against release 1.1's final top, and the ECO stage's logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
   * - Cells added (flops, copied gates, inverters, repair buffers, strong drivers, delay cells, diodes)
     - 685 (goal at most 1,400)
   * - Cells removed (the swept gates of the replaced cones), and diodes taken off their nets
     - 316, and 6 diodes replaced by fill
   * - Release 1.1 cells resized in place
     - 13, each where the new size fits in its place
   * - Release 1.1 cells moved
     - 0 (goal 0)
   * - Nets rerouted
     - 1,902
   * - New flops on existing smp_clk leaves
     - 34 on 15 leaves of the left leg's tree
   * - Scan chains 8 and 9
     - 879 and 874 flops (859 and 860 in release 1.1)
   * - Placement of the new cells
     - median move in legalisation 15.4 um, largest 67.0 um

Figures before and after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 34 (release 1.1) against run 36 (release 1.2), for every top figure that moved and the limits it is held to. The partition's figures are run 34's exactly, since run 36 rebuilds the same partition (its final netlist and DEF are byte for byte run 34's, and its sign-off figures are equal).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Run 34
     - Run 36
     - Source
   * - Power at the workload, whole block
     - <= 69.6 mW
     - 64.51 mW
     - 64.73 mW
     - top
   * - Throughput and trigger latency
     - 8,218 and 10 cycles
     - 8,218 and 10
     - 8,218 and 10
     - bench, ``test=workload``
   * - Setup, worst of every mode and corner
     - >= 0
     - +0.960 ns
     - +0.665 ns
     - top
   * - Hold, worst of every mode and corner
     - >= 0
     - +0.063 ns (shift, fast)
     - +0.059 ns (shift, fast)
     - top
   * - Setup and hold, flat across levels
     - >= 0
     - +0.089 / +0.047 ns
     - +0.089 / +0.044 ns
     - ``checks/flat_timing.py``
   * - smp_clk top sinks, slow / skew across the domain
     - <= 3.0 ns / <= 0.8 ns
     - 2.39 to 2.89 ns / 0.526 ns
     - 2.41 to 2.91 ns / 0.506 ns
     - ``checks/clock_tree.py``
   * - Shift window, early / late of the mean, slow
     - <= 0.8 ns
     - 0.49 / 0.25 ns
     - 0.52 / 0.24 ns
     - ``checks/clock_tree.py``
   * - Clock-path slew, shift / func, slow
     - <= 0.5 ns
     - 0.390 / 0.302 ns
     - 0.402 / 0.302 ns
     - ``checks/clock_tree.py``
   * - Hold buffers, top
     - < 8% of cell area
     - 1.85%
     - 1.81% (355 cells, none added)
     - ``checks/hold_buffer_area.tcl``
   * - Registers / placed cells, top
     - cells <= 36,000
     - 2,309 / 19,231
     - 2,343 / 19,618
     - top
   * - Cell area, top
     -
     - 311,335 um2
     - 317,504 um2
     - top
   * - Wire length, top
     -
     - 1,963,166 um
     - 2,021,437 um
     - top
   * - Static IR drop, top
     - <= 1.5%
     - 0.131%
     - 0.132%
     - top
   * - Scan shift
     - every chain
     - 12 chains, 7,721 flops
     - 12 chains, 7,755 flops
     - ``checks/scan_shift.py``
   * - Mutants caught at the top, all
     - >= 26 of 30
     - 28
     - 29
     - top

Everything else that the README's targets table lists for run 34 holds in run 36 as well: DRC, LVS, antenna, routing, slew, capacitance and fanout clean, insertion and skew of hclk and rd_clk, the channel width, TopMetal2 spacing, the four-state reset simulation and the clock-gate equivalence of the partition.

Known weaknesses
~~~~~~~~~~~~~~~~

- Setup at the top falls from +0.960 ns to +0.665 ns. The worst path is now a copied cone: the period counter's incrementer, a ripple chain as synthesis left it, that the ECO repaired on estimates with 1.5 ns in hand. Hold at the top falls from +0.063 to +0.059 ns in shift at fast.
- Net reuse takes a database net however far its driver stands from the new loads (row E13). In run 36 the first pass on extracted wires gave 11 touched nets an ``sg13g2_buf_8`` driver, several of them reused nets with edges over 2 ns before.
- The new cells crowd the register bank's area (row E6); detailed routing closed, and no cap on local density was added.
- New flops hang on the nearest leaf with room, up to about 100 um away, and 8 of the 15 leaves used now have 8 sinks, the fanout limit (row E9).
- ``pps_wrap`` reaches 2^32 cycles only by a deposit into the RTL's counter, so it runs in ``make signoff`` as a project check and not on the netlists; the other release 1.2 tests run on the RTL and both netlists.
- The top's own clock-to-output skew figure of the sign-off (``clock_skew_ns``) rose from 0.566 to 0.594 ns; the project's check holds the domain skew of every register to 0.8 ns.
- Release 1.1's weaknesses stand, apart from its two surviving mutants, which the new ``blanking`` and ``threshold`` runs now catch when they are put in by hand.

Runs for release 1.2
~~~~~~~~~~~~~~~~~~~~

- Seven trials of the ECO stage on a copy of run 34's build, without run numbers, led to the scripts of commit 998e6ac (run record 36, section Trials before the run). The last of them passed every sign-off check of the ECO's configuration but the record check, which had no row yet, and every project check.
- A clean ``make signoff`` from commit 8559b4d, stopped 26 minutes in, during the partition's sign-off, when the trial of its ECO scripts stopped with RSZ-0074. It gave no figure and has no run number.
- Run 36 (commit 998e6ac, ``--record``): the release run, above. Then, on its layout: ``signoff run --release`` on ``ddc_channel`` (SIGNOFF PASS, 30 checks) and on ``weever_ddc_eco`` (SIGNOFF PASS, 32 checks with the record check and the frozen check); ``make handoff`` (PASS, 135 files, 201 MB, the three more than release 1.1 being release 1.1's LEF written again for the pin comparison, its log and the comparison); ``make report-cells`` from commit 1ff0822 (PASS).
- ``make check-pps-wrap-bad``, the failing case of ``checks/pps_wrap.sh`` on release 1.1's RTL: the run fails as it must, with ``FAIL pps_wrap: last line 'BENCH FAIL 5 errors'`` (``PPS_PERIOD`` reads 0 where 8, 5 and 0x8000_015E are expected).
- CI (``make ci``) from a clean clone of commit 1ff0822 with an empty HOME: all five parts passed (the two locked benches, release 1.2's lock, design and bench on the patched copy, the check self-tests with the reset and gating proofs, and the partition's flow) in 18 minutes, beside the release checks on run 36's layout.

Not run for release 1.2: a run without ``--record`` to compare against run 36's row, release 1.1's own top configuration on run 36's rebuilt release 1.1 top (identical to run 34's, which passed it), the stricter antenna deck on run 36's GDS, and a second reading of the ECO's scripts after the review's fixes.

Release 1.1
-----------

Release 1.1 lowers the block's power at the workload run of the testbench by at least 10% at each level, to at most 12.3 mW in the partition and 69.6 mW for the whole block, and changes nothing that the ports show. Each level's configuration states these as goals, with throughput and trigger latency held at release 1.0's 8,218 and 10 cycles.

Release 1.1 is commit 4bf55e8, the design and scripts of commit 15f7bd2 with run 34's figures in ``runs/signoff.csv``. Run 34, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit 15f7bd2, exited 0 in 1 hour 16 minutes with SIGNOFF PASS at both levels, every goal met and every project check passing: 11.60 mW per partition and 64.51 mW for the block, 15.3% and 16.7% below release 1.0. ``signoff run --release`` passes on both levels of run 34's layout, and ``make handoff`` wrote and checked the hand-off from it. Commit 4bf55e8 differs from 15f7bd2 only in documents, run records, ``runs/signoff.csv`` and ``signoff/pending``, which it empties. A later commit that changes the RTL, constraints, flow scripts, checks or sign-off configuration is no longer release 1.1 and must say so here.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The power report of release 1.0 (run 31's layout, ``make report-power``) put 65% of the partition's power and 86% of the top's own in clock trees and flops. The trees were built from the largest buffers, and some registers were clocked in every cycle while they held. The analysis and each fix's estimate are in the run record of runs 32 to 34.

- Clock trees. The partition's tree uses ``sg13g2_buf_2`` leaves and ``sg13g2_buf_4`` levels, the top's trees ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels under ``sg13g2_buf_16`` roots, and neither uses dummy loads (commit 75c9aed; the partition's placed abstract follows in commit 6ffdb07).
- Clock gates. Seven more clock gates in each partition: the register slave's access address and data and its read data, the ring's read data, the two halves of the decimator's output word, and the envelope's and trigger's registers read only with ``envelope_valid`` (commit d1d8f75). The change was read for faults before it was built (rows P1 to P3 of Weever-DDC design review). ``checks/gating_equivalence.sh`` proves each changed module equal to its release 1.0 copy, output by output from reset, and runs in ``make signoff`` and CI.
- A macro's clock copy that stands over 150 um from the macro's pin is an ``sg13g2_buf_16`` (commit 2984060). With the smaller leaves, run 33's ``sg13g2_buf_4`` copy 455 um from the lower packet buffer gave its ``B_CLK`` a 0.547 ns edge at slow against the 0.5 ns clock-path limit; in run 34 the worst edge on an ``rd_clk`` path is 0.295 ns (row P6 of Weever-DDC design review).
- The scan-only delay lines are placed beside their clock muxes and sized once, in the top's tree stage, and the ECO no longer moves or resizes them. Two procedures of the common stage setup return their cells and nets to every stage.
- The partition abstract that the top reads and the hand-off LEFs of both levels state each signal pin's antenna gate and diffusion areas from the final database, and the hand-off checks that every pin carries them. The top's sign-off now judges the partitions' inputs, which it noted as not checked in release 1.0, and finds no antenna net.
- The partition's outline stays at its 226 rows of the RTL freeze; the clock gates' cells would have rounded the derived height up by one row (row P4).
- The partition's output port buffers stay ``sg13g2_buf_1``. An ``sg13g2_buf_4`` there made the top's placement 10.6% longer and broke its global routing in run 32, as in runs 24 and 25, so the ECO still mends the top's slow nets at those pins (row P5).

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is run 31's layout (commit eaa7128, identical to run 29's) and release 1.1 run 34's (commit 15f7bd2, whose partition is identical to run 33's), both from ``make report-power`` (``runs/signoff/power_breakdown_run31.txt`` and ``power_breakdown_run34.txt``).

.. list-table::
   :header-rows: 1

   * - mW at the workload
     - ``ddc_channel`` 1.0
     - ``ddc_channel`` 1.1
     - ``weever_ddc`` own 1.0
     - ``weever_ddc`` own 1.1
   * - Clock tree buffers, trunks, taps and dummy loads
     - 3.194
     - 1.544
     - 11.560
     - 6.991
   * - Flops
     - 5.734
     - 5.276
     - 7.840
     - 7.811
   * - Clock gates
     - 0.032
     - 0.060
     - 0.027
     - 0.027
   * - Combinational, repeaters, hold buffers, scan-only delays
     - 3.961
     - 3.944
     - 2.452
     - 2.543
   * - SRAM
     - 0.775
     - 0.775
     - 0.739
     - 0.739
   * - Total
     - 13.696
     - 11.600
     - 22.618
     - 18.110
   * - Whole block (top's own and four partitions)
     -
     -
     - 77.40
     - 64.51

Before the build the top's own power was estimated at 17.03 mW on placement wires (run 31's tree estimated the same way: 21.86 mW against 22.62 mW signed off), and the partition's at 12.0 mW from the trees alone, with about 0.4 mW more from the clock gates. Measured, the trees saved 1.65 mW in the partition (1.73 mW estimated) and 4.57 mW at the top (4.83 mW estimated), and the partition's clock gates 0.46 mW (0.4 mW estimated).

Other figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 34 against run 29, the project's checks included (``runs/signoff/*_run34.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 29)
     - Release 1.1 (run 34)
   * - Sign-off
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks, every goal met
   * - Project checks
     - all pass
     - all pass, and the equivalence proof of the clock gates
   * - Setup, partition / top
     - +0.139 / +0.711 ns
     - +0.097 / +0.960 ns
   * - Hold, partition / top
     - +0.100 / +0.040 ns
     - +0.100 / +0.063 ns
   * - Flat timing, setup / hold
     - +0.121 / +0.027 ns
     - +0.089 / +0.047 ns
   * - Hold buffers, top / partition
     - 1.86% / 0.32%
     - 1.85% / 0.89%
   * - ``smp_clk`` insertion, top / partition sinks, slow
     - 2.32 to 2.79 / 2.37 to 2.82 ns
     - 2.39 to 2.89 / 2.42 to 2.91 ns
   * - ``smp_clk`` skew, worst partition / domain, slow
     - 0.414 / 0.503 ns
     - 0.353 / 0.526 ns
   * - ``hclk``, ``rd_clk`` insertion and skew, slow
     - 1.10 to 1.26 (0.162), 1.38 to 1.68 (0.301) ns
     - 1.16 to 1.33 (0.177), 1.56 to 1.86 (0.304) ns
   * - Shift window, early / late of the mean, slow
     - 0.49 / 0.28 ns
     - 0.49 / 0.25 ns
   * - Clock-path slew, worst
     - 0.347 ns
     - 0.390 ns, at the first cell of the ``rd_clk`` scan-only delay line in shift; 0.302 ns in func
   * - Clock-pin slew at typical, partition / top (sign-off)
     - 77 / 55 ps
     - 93 / 84 ps
   * - Static IR drop, partition / top
     - 0.044% / 0.138%
     - 0.040% / 0.131%
   * - Die area, partition / top
     - 820,018 / 6,732,178 um2
     - as release 1.0
   * - Placed cells, top / partition
     - 19,310 / 20,850
     - 19,231 / 20,939
   * - Mutants caught at the top / partition, all and control
     - 28 and 19 / 29 and 20
     - 28 and 19 / 28 and 19
   * - Throughput, trigger latency
     - 8,218, 10 cycles
     - 8,218, 10 cycles

The clock tree, the shift window and the insertion of each clock in run 34 are in Weever-DDC integration notes, section Clocks. The partition's worst setup path is now the ring read path into ``ring_rd_data``, which lost its clock reconvergence credit behind its new clock gate (row P1 of Weever-DDC design review).

Known weaknesses
~~~~~~~~~~~~~~~~

- The partition's worst setup path, macro output to ``ring_rd_data``, has +0.097 ns at slow, against +0.139 ns in release 1.0.
- The top's placement is 3% longer than release 1.0's (legalized HPWL 1,633,633 um against 1,585,565 um), global routing needs 43 extra rounds against 16, and the ECO's first pass met 31 slow nets against 12, 22 of them at a partition pin or an edge diode. Run 33, on the same placement, took 74 minutes over its ECO's first rerouting and run 34 8 minutes: run 34's reached no violation after four optimization iterations, where run 33's needed twelve, seven of them single-threaded tile iterations. Which run a given build resembles is not under the flow's control.
- The locked testbench leaves new mutants alive: ``u_trigger.previous_envelope[1]`` stuck at 1 in the trigger's comparison (partition), and ``u_chan2.u_trigger.blank_count[2]`` stuck at 1 in the end of blanking (top). Both can change a port, and the testbench is locked, so no test was added. The partition's control draw also holds ``u_ring.read_returning`` never reset, which changes no port (Weever-DDC test plan).
- The top's registers that hold, about 570 flops (2.4 mW, estimate), are not gated in this release.
- Sign-off's electrical check judges the packet buffers' clock pins against the macro's Liberty limit of 0.595 ns, not the 0.5 ns clock-path limit of the plan; the project's clock check applies 0.5 ns there.
- The top's global-route stage still places 470 antenna diodes beside the partitions' pins and the top gates that they drive (run 34), as in release 1.0, although the abstract now states the pins' areas. They stay until a run shows that the router's own repair covers these nets without them.

Runs for release 1.1
~~~~~~~~~~~~~~~~~~~~

- Run 32 (commit 75c9aed, without ``--record``): the partition with the smaller trees passed everything but the record check at 11.98 mW; the top was stopped at global route after the ``sg13g2_buf_4`` port buffers (run record 32).
- Run 33 (commit 7c0283c, ``--record``): SIGNOFF PASS at both levels with every goal; the project's clock check failed at ``B_CLK`` (0.547 ns), so ``make signoff`` exited 1. ``signoff run --release`` (30 and 31 checks) and ``make handoff`` passed on its layout. ``make signoff`` took 3 hours 25 minutes.
- Run 34 (commit 15f7bd2, ``--record``): the release run, ``make signoff`` exit 0 in 1 hour 16 minutes at eight threads. Then, on its layout, ``signoff run --release`` on both levels (SIGNOFF PASS, 30 checks for ``ddc_channel`` and 31 for ``weever_ddc`` with the record check), ``make handoff`` (PASS, 132 files, 197 MB; every signal pin of both LEFs states its antenna areas, 119 and 284 pins; the partition's views within 0.020 ns of flat timing against a tolerance of 0.025 ns) and ``make picture``.
- Run 35 (commit d273ed3, which differs from release 1.1 in documents only): ``make signoff PNR_THREADS=8`` without ``--record`` from a clean checkout, exit 0 in 1 hour 6 minutes, SIGNOFF PASS at both levels (30 and 31 checks) with the record check passing against run 34's figures, and every project check passing. Its final netlists and DEF are byte for byte run 34's at both levels, and so are its parasitics but for the date line.
- CI (``make ci``) passed with an empty HOME from a clean clone of commit e916128 (12 minutes), which has every file of release 1.1 but five documents and one sign-off excerpt, again from commit a660425 (17 minutes), and before from clean clones of commits 79ebf6f (21 minutes) and 19fac1a (15 minutes).

The stricter copy of the kit's antenna deck, run by hand and not part of ``make signoff``, marks nothing on the top GDS of run 33 or of run 34 (8 minutes at six threads); release 1.0's one gate at 200.16 is gone.

Not run for release 1.1: a comparison of the GDS files of runs 34 and 35 beyond their DEF, and the release checks and hand-off on run 35's layout.

Release 1.0
-----------

Release 1.0 is the block ``weever_ddc`` with its channel partition ``ddc_channel``, in IHP SG13G2 at 100 MHz. Its layout is built by the flow scripts of commit eaa7128, which no later commit changes: run 29 built and signed it off from a clean checkout with ``--record``, run 31 did so again without ``--record`` so that the record check compared its figures with run 29's, ``signoff run --release`` passed on both levels of run 31's layout, and ``make handoff`` wrote the hand-off from it. The RTL is frozen at commit 4a270f9. Release 1.0 is commit eaa7128's design and scripts with run 29's figures in ``runs/signoff.csv``: the commit that first carried this text differs from eaa7128 only in documents, run records and that file. A later commit that changes the RTL, constraints, flow scripts, checks or sign-off configuration is no longer release 1.0 and must say so here.

What the hand-off holds
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the hand-off into ``build/handoff/`` from the final databases, and ``build/handoff/MANIFEST.txt`` lists every file with its size. The views are generated and never committed. Each view and its use are described in the section Hand-off views of Weever-DDC integration notes.

.. list-table::
   :header-rows: 1

   * - View
     - ``weever_ddc``
     - ``ddc_channel``
   * - GDS and abstract LEF
     - yes
     - yes
   * - Liberty
     - func at slow, typical and fast
     - func and shift at slow, typical and fast
   * - Netlist with scan, and with supply pins
     - yes
     - yes
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - Standalone SDC
     - func and shift at each corner
     - func and shift at each corner
   * - Hold report
     - per mode and corner, flat, with each level's hold-buffer area
     -

Figures
~~~~~~~

The figures are from run 29, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit eaa7128, and ``runs/signoff.csv`` holds them. Run 31, the same scripts without ``--record``, built identical final netlists, DEF and parasitics at both levels and passed the record check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddc_channel``
     - ``weever_ddc``
   * - Sign-off
     - SIGNOFF PASS, 29 checks (run 29), 30 with the record check (run 31); ``--release``: SIGNOFF PASS, 30 checks (run 31's layout)
     - SIGNOFF PASS, 30 checks (run 29), 31 with the record check (run 31); ``--release``: SIGNOFF PASS, 31 checks (run 31's layout)
   * - Setup, worst of every mode and corner
     - +0.139 ns
     - +0.711 ns
   * - Hold, worst of every mode and corner
     - +0.100 ns
     - +0.040 ns
   * - Power (workload activity)
     - 13.70 mW
     - 77.40 mW
   * - Static IR drop
     - 0.044%
     - 0.138%
   * - Die area
     - 820,018 um2
     - 6,732,178 um2
   * - Placed cells other than fill and macros
     - 20,850
     - 19,310

Every project check passed in runs 29 and 31 (``runs/signoff/project_checks_run29.txt``): clock insertion, skew, the shift window and clock-path edges (worst 0.347 ns against 0.5 ns), flat timing across both levels (setup +0.121 ns, hold +0.027 ns), scan shift through all chains, channels, TopMetal2 spacing, the four-state reset simulation, hold-cell area (1.86% at the top), the hold report, worst paths and placed cells by kind. ``make handoff`` ran on run 31's layout in 8 minutes and wrote 132 files (195 MB), and its view check found every partition view within 0.023 ns of flat timing against a tolerance of 0.025 ns; on run 29's layout it gave the same table.

Known weaknesses
~~~~~~~~~~~~~~~~

- Flat hold is +0.027 ns in shift at fast, on a path from an ``hclk`` register of the AHB slave to a register bank register on the sample tree, and the top's own hold at sign-off +0.040 ns.
- The shift window's early side is 0.49 ns of its 0.8 ns at slow, set by the ``rd_clk`` registers and the sizing of their scan-only delay line.
- The top's ECO gives strong drivers to 12 slow nets in its first pass, most of them the partitions' output pins behind ``sg13g2_buf_1`` port buffers. A stronger port buffer made the top's placement longer and overflowed global routing (runs 24 and 25), so it was taken back.
- The stricter copy of the kit's antenna deck, run by hand on the top's GDS of runs 29, 30 and 31 and not part of ``make signoff``, marks one gate: the input of the ``sg13g2_buf_1`` that drives ``rd_data[29]``, at a ratio of 200.16 against 200 with no diode. The sign-off command's notes on closing let a ratio up to 220 stand in that deck. The sign-off's own antenna check passes.
- The top's main detailed routing spends most of its 40 minutes in guide-tile iterations that run on one thread.
- The widest channel between partitions is 39.84 um against 40 um.
- The placed count, 102,710 cells, is above the requirements' "about 86,000". The plan gives the difference by kind.
- The locked cell limits (36,000 and 28,000 per level) are twice the requirements' estimates and so looser than the requirements; they are locked and were not changed.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Run 29 (commit eaa7128): both levels to GDS from a clean checkout, ``signoff run --record`` on each and the project's checks, ``make signoff`` exit 0 in 2 hours 3 minutes at eight threads; then ``make handoff`` and ``make picture`` on its layout, and the stricter antenna deck on its top GDS.
- Run 30: the same commit on a copy of run 26's build from the ECO on, for an early answer; identical final netlist, DEF and parasitics.
- Run 31 (commit eaa7128, brought to ad7b1aa for ``runs/signoff.csv`` before the top's sign-off): ``make signoff`` without ``--record``, exit 0 in 2 hours 2 minutes, SIGNOFF PASS at both levels with the record check passing; then ``signoff run --release`` on both levels (SIGNOFF PASS, 30 and 31 checks) and ``make handoff`` (PASS) on its layout.
- CI (``make ci``) passed from a clean clone of commit 127e974 with an empty HOME in 19 minutes beside run 31, and of commit 3e18ab2 in 19 minutes; the later commits change only documents and run records.
- After run 31, the stricter antenna deck on its top GDS (12 minutes at eight threads): the same one gate as on runs 29 and 30.
- Not run: a comparison of the GDS files of runs 29 and 31 beyond their DEF.
