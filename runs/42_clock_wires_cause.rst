Runs 42 to 44: the cause of the clock trunk's reroute, and release 1.1's clock wires held in a session of their own
====================================================================================================================

Run record 38 left two things open: why the ECO rerouted release 1.1's upper-leg clock trunk ``clktrunk_clktap_leg_upper_0_clock``, whose clock-path slew at ``clktap_leg_upper/A`` then read 0.518 ns at slow against the project's limit of 0.5 ns, and how to keep release 1.1's clock wires through the ECO's detailed routes. This record gives the cause of the first and the change that removes it (commit abd19cb), the clean run made with that change (run 42), and two more trials at holding every clock wire, the second of them an ECO-only build (run 43). Release 1.2.1 is not made from them: run 42 passes sign-off at both levels and every project check but ``checks/eco_clock_wires.py``, which finds 30 of release 1.1's clock nets rerouted, so it exited 2.

Cause: the incremental global route took the wires off untouched nets
----------------------------------------------------------------------

Each of the ECO's passes ends its edits with ``global_route -end_incremental``. Where the nets that the ECO changed make overflow, the global router clears it by routing again other nets that pass through the crowded cells, and it takes the wires off each net that it so routes again, so that the detailed route lays them afresh from new guides. Every net's wires and route guides were compared before and after that call, on run 38's database after the edit stage, at the func pass's first global route, by trial scripts that are not in the repository:

- As in commit a4ae96a, without ``-allow_congestion``: 108 nets that the ECO does not change lost their wires, three of them release 1.1's clock nets, the trunk ``clktrunk_clktap_leg_upper_0_clock`` and the leaves ``clknet_5_9__leaf_clktap_leg_clock`` and ``clknet_5_14__leaf_clktap_leg_clock``. Route guides changed on 200 nets.
- With ``-allow_congestion``: no net lost its wires, no clock net's route guides changed, and route guides changed on 95 nets.

The trunk, once without wires, was laid by the detailed route from its new guides, with 289 um more Metal3 and 246 um less Metal5, and that gave the slew miss. The detailed route also moves clock nets of its own accord, but only where it clears a violation: in the same comparison the edit stage's detailed route changed the wires of 29 clock nets whose guides had not changed, mostly by moving a short piece of Metal2 up to Metal4.

Commit abd19cb runs every incremental global route of the ECO with ``-allow_congestion``. The detailed route then resolves the little overflow that is left, inside the guides of the nets that the ECO routes again.

Run 42: a clean run of commit abd19cb
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean clone of commit abd19cb with an empty build folder, from 21:07 to 23:14 UTC on 2026-12-28 (2 hours 7 minutes, alone on the machine for most of it). It exited 2.

- The start database was rebuilt exactly: ``start_checksums.txt`` gives run 34's sums (768c7e8f…, 39e9ccf4…, e0e3ca3d…). The edit stage's own lines equal those of runs 38 and 39 up to its global route: 34 flops and 449 gates added, 322 cells removed, 483 new cells legalised with a median move of 15.4 um, 1,137 nets to route again.
- ``ddc_channel``: SIGNOFF PASS, 28 checks passed.
- ``weever_ddc_eco``: SIGNOFF PASS, 30 checks passed, every goal met. The lock check had nothing to compare, since the clone stood in a folder beside which no lock is kept (its note says that nothing was compared); ``signoff lock`` in the project's own checkout passes with 0 of 61 locked files missing or changed.
- Project checks: every one passes but ``checks/eco_clock_wires.py``. The clock check passes: the worst clock-path slew is 0.302 ns at slow in func (``u_chan0/u_trigger.u_previous_gate.u_gate/CLK``, as in run 36) and 0.412 ns at slow in shift (``u_rd_clk_scan_delay.g_stage[0].u_delay/A``), and ``clktap_leg_upper/A`` is within both. Flat timing passes with +0.089 ns of setup and +0.042 ns of hold.
- ``checks/eco_clock_wires.py`` fails: of the 801 clock nets of release 1.1's final DEF, 756 keep their wires, 15 have sinks that the ECO changes, and 30 were rerouted.

The excerpts are ``runs/signoff/weever_ddc_eco_run42.txt``, ``ddc_channel_run42.txt`` and ``project_checks_run42.txt``. Run 42's ``--record`` rows were not committed; ``runs/signoff.csv`` keeps run 36's rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42 (commit abd19cb)
     - Run 38 (commit a4ae96a)
     - Run 36 (release 1.2)
   * - Setup, worst (func, slow)
     - +0.507 ns
     - +0.517 ns
     - +0.665 ns
   * - Hold, worst
     - +0.0565 ns (shift, fast; func +0.081 ns)
     - +0.0555 ns (shift, fast)
     - +0.059 ns
   * - Cells added, removed, resized, moved
     - 685, 316, 13, 0
     - 698, 316, 13, 0
     - 685, 316, 13, 0
   * - Nets rerouted
     - 1,853
     - 2,046
     - 1,902
   * - Placed top cells, cell area
     - 19,610, 317,460 um2
     - 19,639, 317,752 um2
     - 19,618, 317,504 um2
   * - Power (typical)
     - 64.740 mW
     - 64.747 mW
     - 64.73 mW
   * - Flat timing setup, hold
     - +0.089 ns, +0.042 ns
     - +0.089 ns, +0.040 ns
     - +0.089 ns, +0.044 ns
   * - Worst clock-path slew, slow (func, shift)
     - 0.302 ns, 0.412 ns
     - 0.518 ns, 0.518 ns
     - 0.302 ns, 0.402 ns
   * - Release 1.1 clock nets with unchanged pins rerouted
     - 30
     - 38
     - 35

The final netlist, DEF and database of run 42 have the MD5 sums 4a9a9d7687c85dffa3c922ff967b532b (``6_final.v``), e0a018339bbfb586937d2543b6f0f777 (``6_final.def``) and a57b0ece0ae6207061ed2725d3f3f278 (``6_final.odb``). Run 44 repeated run 42 without ``--record``: ``make signoff PNR_THREADS=8`` from a clean clone of commit abd19cb with an empty build folder, 23:35 on 2026-12-28 to 01:23 UTC on 2026-12-29, beside CI for part of it. Its final netlist, DEF and database have the same three MD5 sums as run 42's. It gave SIGNOFF PASS for ``ddc_channel`` (30 checks) and ``weever_ddc_eco`` (32 checks), the lock check passing (its clone stood beside the lock) and the record check passing against run 36's committed rows; the clock check and flat timing (+0.089 ns, +0.042 ns) passed, and ``checks/eco_clock_wires.py`` failed on the same 30 clock nets, so it exited 2 as well.

The 30 rerouted clock nets, wire by wire
----------------------------------------

Each of the 30 nets was compared with its wires in release 1.1's final DEF, by length on each layer and by vias, with a trial script that is not in the repository. No net changed its length by more than 6.0 um (``clknet_4_5__leaf_hclk_root``, 148.6 to 154.6 um). 14 moved a piece of Metal2 up to Metal4, 8.7 to 51.4 um long (the largest ``clktap_leg_clock``, the left leg's tap net, 51.36 um of Metal2 to Metal4 with 8 more vias); 3 of those also moved 9.7 to 15.4 um of Metal3 to Metal5. 15 changed by less than 3 um on any layer, 6 of them only in their vias or patches. The last, the trunk ``clktrunk_clktap_leg_upper_0_clock`` moved 7.68 um of Metal5 to Metal3 (the run 38 layout had moved 246 um). These are the detailed router's repairs beside the ECO's new wires, and the clock check, which times the clock paths on sign-off's parasitics, finds no limit missed; but they change release 1.1's clock wires, and the project's check for them fails.

Holding the clock wires in a session of their own
-------------------------------------------------

Run record 38 ended with what was left to try: a hold that the router reads at the start of a session of its own. Two forms were tried on the edit stage's detailed route, with a trial flow that is not in the repository. Both made every clock net that has wires (784 on this route) a special net whose special wires copy each shape of its wire, segments, vias and the router's patches, so that the router reads them as fixed shapes at its first reading of the design; and both kept new cells clear of the held wires while they were legalised, with each Metal2 shape of a clock wire a placement blockage grown by 0.4 um on each side (the Metal2 spacing of 0.21 um and half a via landing, rounded up; 13,464 blockages). Without the blockages a first trial had stopped at 122 violations, nearly all of them new cells' pins under held Metal2 clock wires.

- From the DEF, on the edit stage of an earlier build of the same change: the route came down to about 25 violations and stayed there for 18 iterations. Routing afresh the nets named in the violations, in three rounds, gave 116, 42, 47 and 33 violations: no convergence.
- From the database, so that the router keeps the pin access it stored (run 43, an ECO-only build of the edit stage from run 42's start): 5,531 violations after the first iteration (the flow's own route in run 42, without the blockages, had 4,183), then 2,630, 2,595, 203, 99 and 33, and from the eighth iteration on 24 to 31, ending at 24 after 22 iterations. 22 of the 24 were Metal2 spacing and 2 shorts, nearly all between a held clock wire and a signal net that the router had taken up and laid again, such as ``bridge_address[3]`` beside ``clknet_5_9__leaf_clktap_leg_clock`` and ``_00199_`` and ``u_packet_buffer.sram_write_data[18]`` beside ``clknet_5_15__leaf_clktap_leg_clock``, with overlaps of 0.02 to 0.2 um. The router then stopped with a segmentation fault while it wrote the pin access points back to the database (in ``drt::io::Writer::updateDbAccessPoints``), as the sign-off tool's notes on ECOs warn for a session started from the database.

The special wires of two of the clock nets named in the violations, ``clknet_5_15__leaf_clktap_leg_clock`` and ``clknet_5_9__leaf_clktap_leg_clock``, were listed near the violations and compared with the DEF that the stage wrote before the route: they are exact copies of the nets' segments, with no shape added or moved, so the violations are true spacing misses between held wires and signal wires that the router laid beside them, and not an error of the copy. Why the router keeps laying them there, where the flow's own route clears the same windows by moving the clock net, was not found.

A third form held every net with wires (18,268 nets), so that only the ECO's changed nets were routed: it had 2,672 violations after the first iteration and 763 after the twelfth, and was stopped.

So the router, given release 1.1's clock wires as fixed shapes, cannot lay the ECO's nets and the nets that it takes up beside them without breaking spacing to those wires, on this change, in either kind of session; and left to move them, it moves 30 clock nets by a few um each. Neither trial is in the flow.

Not run or not checked
----------------------

- No ``signoff run --release`` or ``make handoff`` on run 42's layout, since it misses a project check. Release 1.2.1 is not made.
- Run 43 built only the edit stage up to its detailed route; no ECO with a hold has been built through to sign-off.
- The clock nets of run 42 were compared by length and vias on each layer, not by an extraction of each net; the clock check times all clock paths on sign-off's parasitics and found every limit met.
