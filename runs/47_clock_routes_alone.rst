Runs 47 to 50: the top's clock nets routed alone, and the first clean run of the head
====================================================================================

Run 46 left the head without a layout of its top: on the partition's new views the top's global route detoured three nets of the ``clktap_above`` tree in the strip above the partitions to about 4,100 um of guides, and hold fell to -5.32 ns (run record 46, design review row E22). This record gives the probes into that detour, the fix, two clean runs that failed on the fix's log, a development build that found a second consequence of it, and the recorded clean run of the head.

Probes
------

Each probe repeated the global-route stage's route on run 46's tree-stage database in a session of its own (scripts outside the repository) and read the hold before repair and the routes of the clock nets.

.. list-table::
   :header-rows: 1

   * - Probe
     - Worst hold before repair
     - ``clktap_above`` nets still detoured
   * - Stage as run 46, clock nets on Metal2 to TopMetal1
     - -5.320 ns slow, -3.163 ns fast; setup -4.098 ns
     - 3
   * - Clock nets on Metal3 to TopMetal1
     - -1.215 ns
     - 2
   * - Clock nets on Metal4 to TopMetal1
     - -0.293 ns
     - 1 (``clknet_3_2_0``, about 1,980 um of guides)
   * - Clock nets alone on the empty grid
     - all 10 long clock routes of the stage at 338 to 1,008 um
     - 0

Raising the clock nets' lowest layer shortened the detours but did not remove them, because the strip's upper layers fill as well. Routed alone, with the same layers as the stage, every clock net takes a route close to its pins' bounding box. The router keeps the list of nets that ``set_nets_to_route`` gives it for the rest of a session, so the route of the clock nets alone needs a session of its own. ``read_global_route_segments`` replaces every route of the router with the file's, so the alone routes are merged into the full route's segments and the whole file is read back.

The fix
-------

Commit 9c162a9 (``flow/weever_ddc/clock_route.tcl``, ``flow/weever_ddc/grt_layers.tcl`` and ``grt.tcl``): the global-route stage writes its database after the partition antennas, routes the clock nets alone from it in a second OpenROAD session, runs its full global route, and writes both routes as segments. A clock net whose route among the signals is longer than 1.25 times its route alone plus 20 um takes the route alone, and the merged segments are read back. The last incremental global route of the stage allows congestion, since the alone routes leave edges of the strip over their capacity and without the flag it stops with GRT-0116; the detailed router clears them.

On run 46's tree-stage database 10 of the clock nets take their route alone:

.. list-table::
   :header-rows: 1

   * - Net
     - Among the signals
     - Alone
   * - ``clknet_1_0_0_clktap_above_clock``
     - 3,578 um
     - 338 um
   * - ``clknet_3_2_0_clktap_above_clock``
     - 3,571 um
     - 454 um
   * - ``clknet_3_5_0_clktap_above_clock``
     - 3,622 um
     - 461 um
   * - ``clktrunk_clktap_leg_upper_0_clock``
     - 1,447 um
     - 814 um
   * - ``clknet_4_5_0_rd_clk_root``
     - 1,577 um
     - 1,008 um
   * - ``clknet_5_15__leaf_clktap_leg_clock``
     - 1,296 um
     - 619 um
   * - ``clknet_3_2_0_rd_clk_root``
     - 1,087 um
     - 821 um
   * - ``clkbuf_macro_4_clock``
     - 1,217 um
     - 482 um
   * - ``clkbuf_4_1_0_rd_clk_root_repeat1_clock``
     - 1,253 um
     - 670 um
   * - ``clkbuf_4_1_0_rd_clk_root_repeat2_clock``
     - 1,174 um
     - 626 um

.. list-table::
   :header-rows: 1

   * - Top, global-route stage
     - Run 46
     - With the fix
   * - Hold endpoints violating before repair
     - 184, worst -5.320 ns (slow)
     - 2, within the repair's 0.05 ns margin
   * - Setup at the stage's end, slow
     - -6.050 ns
     - +0.705 ns
   * - Hold at the stage's end, fast
     - +0.053 ns
     - +0.053 ns
   * - Hold buffers in the top
     - 705, 3.68% of cell area
     - 229, 1.21%
   * - Detailed route, violations after the first four rounds
     - 10,739, 3,537, 2,985, not recorded
     - 14,412, 4,622, 4,357, 298
   * - Detailed route, end
     - not reached (run stopped)
     - 0 at round 11; 0 again after the antenna diodes' route

The global route's overflow after the merge was not measured: the stage wrote no congestion report file, and the router's congestion map is drawn only in the GUI.

A second trial kept the router's capacity for the alone routes: after a first full route, each edge that an alone route uses had its capacity reduced by 15% on that route's layer before a second full route, and the last incremental route ran without ``-allow_congestion``. It stopped with GRT-0116, so the capacity left for the clock routes does not remove the overflow, and the trial was not taken further.

Runs 47 and 48
--------------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` (run 47) and the same build without sign-off (run 48), each from a clean clone of commit d928826 under the project's folder, from 04:16 UTC on 2026-12-30. Both built the partition, and their top's global-route stage gave the figures above, equal to the trial's, and ended. Both then failed the stage's log check (``make`` stops on any ``STA-`` warning of an object not found) on 124 warnings like::

    [WARNING STA-0361] net 'u_register_bank.g_huff\\[0\\].u_huff_gate.gated_clk' not found.

``set_nets_to_route`` takes net names and looks them up in the timing graph, which does not find the database's escaped names of the gated HUFF clocks, so those 124 of the 706 clock nets were left out of the route alone. The trial had been run outside ``make``, so its log was not checked. Commit 0075cd0 gives the router the database nets themselves (``grt::add_net_to_route``). On run 47's tree-stage database all 706 clock nets are then routed alone, the same 10 take their route alone with the same lengths, and the merged segments, the guides and the stage's database are identical to run 47's (MD5 9c6fb67a..., ea4b044c..., 835848b1...).

Development build
-----------------

A development build under ``/var/cache`` took run 47's databases and the trial's detailed route (the trial's global-route database is identical to run 47's, and the detailed route repeats at a fixed thread count) and went on to the ECO's edit stage to write the frozen exceptions ahead of the clean run. Its first timing pass on the routed top (``flow/weever_ddc/eco.tcl``) was still in its incremental global route after 80 minutes, in the router's maze route on one thread: without ``-allow_congestion`` the router rips up and routes again the nets across edges over capacity, which the alone clock routes leave. Commit ff38964 gives the top's passes ``-allow_congestion`` on that route, as release 1.2's ECO has had since commit abd19cb (row E16); the partition's passes leave no overflow and keep the shared script. With it the first pass added 207 cells, resized 172, routed 670 nets again and ended at setup +0.895 ns (slow) and hold +0.073 ns (fast); the second (shift) pass added 127 cells.

The build then stopped in the ECO's edit stage::

    EDIT 35 flops and 485 gates added, 37 data pins moved
    Error: edit.tcl, 230 cell fanout10681 drives nothing after the sweep

``fanout10681`` was no cell of the ECO. The shift pass's ``repair_design``, which counts antenna diodes as fanout, had split two nets that carried diodes, and two of its new buffers drove nothing but diodes (``fanout10679`` 7, ``fanout10681`` 4). The first pass's straggler leaves (``clock_adopt_stragglers``) had likewise taken three diodes on mid-tree clock nets for registers and given each an ``sg13g2_buf_4`` (``clkbuf_straggler_17`` to ``19``). Commit 93d751c removes, after each ``repair_design`` of the top's passes, every buffer that drives only diodes, and moves its diodes back to the net that feeds it. On the shift pass's database it removed these five and found none in a second call. The development build was not taken further, since the clean run below reached the same stage soon after.

Run 49
------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean clone of commit 0075cd0 under the project's folder (``/work/release49``), from 14:27 UTC on 2026-12-30. Three later commits were pulled into the clone while it ran, each before the first stage that reads the changed file, and each changes only files that no earlier stage reads: ff38964 and 93d751c (``flow/weever_ddc/eco.tcl``) during the top's detailed route, and 2b39f16 (``signoff/weever_ddc_eco.toml`` and ``signoff/pending``, read only by the top's sign-off) during the ECO's edit stage, after it had written the removed cells and the new flops from which ``flow/weever_ddc_eco/frozen.py`` wrote the exceptions. The run is therefore what a clean run of commit 2b39f16 builds, but it was not started from that commit.

- Partition: SIGNOFF PASS, 29 checks, with the lock compared; setup +0.166 ns, hold +0.103 ns, 11.70 mW, excepted endpoints 2,737, as run 46 (the record check writes its figures in this run and compares none).
- Top, global-route stage: the figures of the fix above, the stage's database identical to run 47's (MD5 835848b1...).
- Top, detailed route: 0 violations, and the routed database identical to the development build's (MD5 f7de9f99...).
- Top, timing passes: the first removed three straggler buffers that drove only a diode each, added 204 cells and resized 172; the second (shift) found no buffer to remove and added 114 cells; the third added 1. The top ended at setup +0.897 ns (slow, func) and hold +0.100 ns (fast, func) and +0.080 ns (fast, shift), with 346 hold buffers (1.79% of cell area).
- ECO edit stage: 35 flops and 485 gates added, 37 data pins moved, 377 cells removed (9 of them diodes), 8 resized cells put back to their size for want of room.

- ECO's top: SIGNOFF FAIL on one check, 30 passed::

      fail slew/func/typ_1p20V_25C: 193.33 ps (at most 150), u_event_coder.tag_valid[1]$_DFF_PN0_/CLK; 1 of 2344 pins over
      fail slew/shift/typ_1p20V_25C: 193.33 ps (at most 150), u_event_coder.tag_valid[1]$_DFF_PN0_/CLK; 1 of 2344 pins over
      SIGNOFF FAIL weever_ddc_eco (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, faults, record

  Setup +0.187 ns, hold +0.0597 ns, 66.20 mW for the whole block (goal 69.6 mW), 322,776 um2 of cell area; bench 18 of 18, frozen check passing with the new exceptions, crossings passing with the reasons of commit 8f01646. The register hangs on leaf ``clknet_5_1__leaf_clktap_above_clock``, whose ``sg13g2_buf_16`` stands at (1,549.9, 1,349.5) um beside its three other sinks, while the register stands at (859.7, 1,066.0) um, about 970 um away. It is so in the tree stage's database already, so the cause is the top's tree stage on this placement, not the clock routes taken alone.
- Project checks: all pass but ``checks/clock_tree.py``, which finds the partition's smp_clk skew at 0.888 ns against 0.6 ns, and 1.078 ns across the domain against 0.8 ns, at slow in func. In each partition the earliest sink is the ring's ``g_bank[1]`` SRAM clock (2.18 to 2.37 ns) and the latest ``u_registers.g_coefficient[12].value[5]`` (3.07 to 3.26 ns). The partition's layout is run 46's, and the partition's own sign-off has no skew limit, so run 49 is the first to read it. Passing: flat timing (setup +0.115 ns, hold +0.011 ns), hold-buffer area (1.76%), both scan shifts (12 chains of 7,800 flops; 2 of 1,364), partition channels (39.84 um), TopMetal2 spacing, release 1.1's clock wires kept (810 of 829 with their wires, 19 with changed sinks, none rerouted), reset to unknown, clock-gating proofs, ``PPS_PERIOD`` wrap, the bridge under reset skew, hold and path reports, and the cell kinds (top 19,874, partition 21,014).
- The run exited 2 at 19:58 UTC, after 5 hours 31 minutes. Its partition figures are in ``runs/signoff.csv``, and its sign-off and check result lines in ``runs/signoff/summary_run49.txt``; the top's are not, since its sign-off failed, so the top's rows stay run 36's. ``signoff/pending`` lists the top's failure.

Run 50
------

The same build without sign-off (``make gds-chan views-chan eco-src gds-eco PNR_THREADS=8``) from a second clean clone of commit 0075cd0, started with run 49, to compare the final netlists and DEF. Its partition and its top's global-route stage repeated run 49's (the stage's database has the same MD5). It was stopped at 15:39 UTC in the top's detailed route, when the development build showed that the top's first timing pass does not end without commit ff38964, so that run 49 had the cores. No second run of the fixed flow could finish within the session, so the final netlists and DEF of two clean runs have not been compared.

Not run or not checked
----------------------

- Neither miss of run 49 was mended: both need a new build of a level (the top's tree stage, and the partition's tree), which could not be made in the session. A second clean run of the head: not made (run 50 stopped).
- ``signoff run --release`` on either level and ``make handoff``: not run on run 49's layout.
- The global route's overflow after the clock routes are merged: not measured (above).
- The capacity trial was stopped at GRT-0116; its detailed route was not tried.
- The development build was not taken past the ECO's edit stage; its shift-pass database was used only to try the diode-buffer sweep.
- CI: ``make ci`` through ``.ci/run`` from a clean clone of commit 93d751c with an empty HOME passed (5 of 5 parts) in 23 minutes, run at the lowest CPU priority beside run 49, so the time is an upper bound.
