Runs 51 and 52: macro clocks on register leaves, far registers moved to near leaves, and two clean runs of the head
===================================================================================================================

Run 49 (run record 47) left two misses, both in the tree stages: the top's sign-off failed on the clock slew at one register, ``u_event_coder.tag_valid[1]`` (193.33 ps at typical against 150 ps), and the project's clock check failed on the partition's smp_clk skew (0.888 ns against 0.6 ns). This record gives the cause and fix of each, the two clean runs of the fixed head, the check that was mended on the first of them, and the release checks on its layout.

Causes and fixes
----------------

Both fixes are in commit 801e1be, and each was tried on run 49's placement before the clean runs (the tree stage of each level run alone, outside ``make``, in a folder under ``/var/cache``).

- Partition skew (design review row E24). ``clock_macros_attach`` joins each ring macro's clock to a copy of the nearest leaf buffer, where a leaf was any tree buffer that drives no other tree buffer. In run 49 the second ring macro took ``clkbuf_leaf_2_smp_clk``, a buffer of the tree above the clock gates that drives four ``sg13g2_slgcp_1``, 160.1 um away, so ``A_CLK`` came a stage before the registers behind those gates: 1.138 ns against a mean of 1.854 ns at slow in the tree stage. A leaf now drives registers only: a buffer with a clock gate, a clock inverter or a macro among its loads is passed over. On run 49's placement the macro then takes ``clkbuf_leaf_52_smp_clk_regs``, 182.9 um away (an ``sg13g2_buf_16`` copy), and the tree stage's skew at slow falls from 0.878 to 0.370 ns; the stage adds 24 more hold delay cells at the macro inputs (107 against 83). The top's packet buffer macros take the same leaves as before.
- Far register at the top (row E25). The top's tree builder hung ``tag_valid[1]`` on ``clknet_5_1__leaf_clktap_above_clock`` with three registers about a millimetre away; ``clock_place_leaves`` then moved the leaf buffer to the centroid of the four, 970 um from the register, and ``clock_adopt_stragglers`` looks only at nets between tree levels. ``clock_adopt_outliers``, run before leaf placement, moves each register more than 300 um from the median of its leaf's registers to the leaf of the same clock root (the net above the chain of tree buffers: a clock mux's or a clock gate's output) whose registers lie nearest to it and whose net has fewer than 8 loads, or to a copy of its leaf buffer beside it where no such leaf lies within 300 um. On run 49's placement it moved six registers (among them ``tag_valid[1]``, ``cfg_sel[3]`` and ``u_ahb_slave.state[1]``) and put one on a copy; at slow on placement estimates the clock-pin slew of ``tag_valid[1]`` fell from 0.340 to 0.074 ns and the worst of the top's register clock pins is 0.114 ns (0.340 ns before), with the tree's smp_clk insertion unchanged (2.719 to 3.172 ns) and hclk's skew 0.298 ns against 0.240 ns.

Run 51
------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean clone of commit 801e1be under the project's folder (``/work/release51``), from 21:48 UTC on 2026-12-30. Commit 7eb8c88 (the frozen exceptions, read only by the top's sign-off) was pulled into the clone during the ECO's edit stage, after the stage had written the removed cells and new flops from which ``flow/weever_ddc_eco/frozen.py`` wrote them: 35 new flops and 351 removed cells, against run 49's 368, since the top's placement on the new partition views names its placement buffers differently.

- Partition: SIGNOFF PASS, 29 checks, lock compared; setup +0.251 ns (slow), hold +0.100 ns, 11.71 mW, 276,716 um2 of cells, 21,045 placed cells, mutants 29 of 30 and 19 of 20, line and branch coverage 100%, IR drop 0.035%. The ring macro took ``clkbuf_leaf_52_smp_clk_regs`` as in the trial, and the tree stage's figures are the trial's (skew 0.370 ns at slow).
- Top, tree stage: the top placed at a legalized HPWL of 1,568,275 um (run 46, on the partition views of that time: 1,684,448 um). Two registers moved to a nearer leaf (``u_ahb_slave.bridge_address[7]`` and ``bridge_write``), none on a copy; ``tag_valid[1]`` was no outlier on this placement. On estimates at slow the worst register clock-pin slew is 0.121 ns.
- Top, global route: 4 of 578 clock nets take their route alone. The full route ends with no overflow; after the alone routes are merged the last incremental route reports congestion (GRT-0115), whose overflow the detailed route clears and which was not measured. Detailed route: 0 violations, 1,832,202 um of wire. Timing passes: 207, 26 and 3 cells added; setup +0.834 ns (slow), hold +0.107 ns (fast), 353 hold buffers (1.89%).
- ECO edit: 35 flops and 485 gates added, 37 data pins moved, 355 cells removed (4 diodes), 8 resized cells put back to their size for want of room.
- ECO's top, sign-off: 30 checks passed and ``clocks`` failed, on nothing but the two rows of ``signoff/pending`` that listed run 49's slew miss::

      fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row weever_ddc_eco:clocks:slew/func/typ_1p20V_25C: remove the row
      fail pending/slew/shift/typ_1p20V_25C: nothing fails under the pending row weever_ddc_eco:clocks:slew/shift/typ_1p20V_25C: remove the row
      SIGNOFF FAIL weever_ddc_eco (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, faults, record

  Its figures: setup +0.143 ns, hold +0.0578 ns, 64.21 mW for the whole block, 314,361 um2 of cells, bench 18 of 18, frozen check passing with 351 removed cells and 35 new clock sinks allowed.
- Project checks: all pass but ``checks/eco_clock_wires.py``: 763 clock nets of the start, 745 kept with their wires, 17 with changed sinks, and ``clknet_leaf_72_clktap_leg_clock`` rerouted. Passing: ``checks/clock_tree.py`` (below), flat timing (setup +0.069 ns, hold +0.013 ns), hold-buffer area (partition 0.70%, top 1.85%), both scan shifts (12 chains of 7,800 flops; 2 of 1,364), partition channels (39.84 um), TopMetal2 spacing, reset to unknown, the six clock-gating proofs, ``PPS_PERIOD`` wrap, the bridge under reset skew, the hold and path reports, and the cell kinds (top 19,545, partition 21,045, 103,725 over the block).
- The run exited 2 at 01:38 UTC, after 3 hours 50 minutes.

The clock check at slow, func: smp_clk top sinks 2.263 to 2.797 ns, partition sinks 2.365 to 2.999 ns, skew 0.384 ns in each partition (0.888 ns in run 49) and 0.736 ns across the domain (1.078 ns); hclk 1.157 to 1.303 ns (skew 0.146 ns); rd_clk 1.340 to 1.611 ns (0.271 ns). Shift window at slow: 0.655 ns early and 0.393 ns late of the scan_clk mean (4.183 ns). The worst clock-path slew is 0.450 ns at slow in both modes, at ``u_chan0/u_envelope.u_order_gate.u_gate/CLK``, the partition's envelope clock gate, which its tree hangs on a leaf with three other clock gates, 429 um from the median of the four (limit 0.5 ns).

The clock-wire check
--------------------

``clknet_leaf_72_clktap_leg_clock`` kept its seven sinks by name, but the ECO sized one of them, ``u_register_bank.partition_coefficient``, up in place from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, which moves its clock pin. The ECO's own rule (``net_state`` in ``flow/weever_ddc_eco/common.tcl``) counts a net whose pin changed cell, place or orientation as changed and routes it again, and its edit log says so for this net; the check read only the names of instance and pin. Commit bd64bd2 makes the check read the DEF's components as well, so that a net whose driver or sink changed cell, place or orientation counts as changed, as in the ECO. Two self-test cases were added: the planted rerouted trunk beside a resized sink (the sink's leaf counts as changed, the trunk still fails), and a DEF without its COMPONENTS section (cannot run, so it fails). On run 51's layout the check now reads 745 kept, 18 with changed sinks and none rerouted, the 18 nets that the ECO's log names; on run 49's it reads as before (810 kept, 19 changed).

The same commit empties ``signoff/pending``. The ECO's top was then signed off again on run 51's layout from commit bd64bd2, with the command that ``make signoff`` runs (``signoff run signoff/weever_ddc_eco.toml --out build/signoff/weever_ddc_eco -j 8 --record``): SIGNOFF PASS, 31 checks (record written, not compared), with setup +0.143 ns (slow, func; ``u_chan0/cfg_rdata[15]`` to ``u_register_bank.bridge_rdata[27]``, the bridge's answer path of the RTL mend), hold +0.0578 ns, 64.21 mW for the whole block, the worst register clock pin 82.378 ps at typical (``u_time_stamp.pps_period[4]``; limit 150 ps), IR drop 0.092%, mutants 29 of 30 and 19 of 20, coverage 100%, 825 cells added and none moved (goals 1,400 and 0), and the frozen check passing with 351 removed cells and 35 new clock sinks allowed (``runs/signoff/weever_ddc_eco_run51.txt``). ``make check-eco-clock-wires`` from the same commit passes: 763 clock nets of the start, 745 kept with their wires, 18 with changed sinks, none rerouted.

Run 52
------

``nice -n 19 make signoff PNR_THREADS=8`` from a second clean clone of commit 801e1be (``/work/release52``), started beside run 51 at the lowest CPU priority, with commit 7eb8c88 pulled in before its ECO's edit stage as in run 51. Its final netlists, DEF and databases are identical to run 51's at both levels, and so is its top before the ECO (MD5):

.. list-table::
   :header-rows: 1

   * - File
     - Runs 51 and 52
   * - ``ddc_channel/6_final.v``, ``6_final.def``, ``6_final.odb``
     - 69b28146..., f506d01a..., 31b6eaf5...
   * - ``weever_ddc/5_1_grt.odb``, ``5_2_route.odb``
     - ba58bc61..., 483c7700...
   * - ``weever_ddc/6_final.v``, ``6_final.def``, ``6_final.odb``
     - 41c76ecc..., e0c122b3..., 90657133...
   * - ``weever_ddc_eco/6_final.v``, ``6_final.def``, ``6_final.odb``
     - ca9ef97a..., b37765aa..., 0c07219f...

The GDS files differ in their bytes, in the time stamps that KLayout writes, and ``strmcmp`` finds no difference between them at either level. Run 52 exited 2 at 02:12 UTC: its partition gave SIGNOFF PASS (30 checks; without ``--record`` the record check compared the partition's figures with the clone's rows, run 49's, and found them within their tolerances), and its top failed as run 51's on the two stale pending rows, and on the record check against run 36's top rows (setup +0.143 ns against +0.665 ns, wire length 1.918 against 2.021 mm), since the clone still held them; ``checks/eco_clock_wires.py`` failed on the same net as in run 51. Its figures are run 51's. Run 52 ran at the lowest CPU priority beside run 51, so its time says nothing of the flow.

Release checks and hand-off
---------------------------

On run 51's layout, in its clone at commit bd64bd2:

- ``signoff run signoff/ddc_channel.toml --release``: SIGNOFF PASS, 30 checks, the record check comparing the figures that the run had written (``runs/signoff/ddc_channel_release_run51.txt``). It ran beside the top's flow, before bd64bd2, which changes nothing that the partition's sign-off reads.
- ``signoff run signoff/weever_ddc_eco.toml --release``: SIGNOFF PASS, 32 checks, the record check included (``runs/signoff/weever_ddc_eco_release_run51.txt``).
- ``make handoff PNR_THREADS=8``: PASS, 135 files, 199 MB. The top's views against flat timing at the pins of ``ddc_channel`` are optimistic by at most 0.025 ns (setup in shift at slow, 5.756 against 5.731 ns), the check's tolerance; in func at slow setup 0.080 against 0.070 ns and hold 0.475 against 0.481 ns. The top's LEF has 286 pins, each equal in name, order, direction, use and shapes to the LEF written from the base top of the same build (``checks/lef_pins.py``).
- ``make picture``: the layout pictures in ``doc/images/``.

Not run or not checked
----------------------

- No recorded clean run of the head (commit bd64bd2 or later) has exited 0: run 51 exited 2 on the two items above, and a third clean run could not finish within the session. The head's files that build the layout are those of commit 801e1be; 7eb8c88 changes the frozen exceptions and bd64bd2 the pending list, the clock-wire check and its self-test cases, none of which a stage reads.
- The top's sign-off after bd64bd2 and the release checks ran on run 51's layout in its clone, not from a clean checkout of the head. Run 52's top was not judged again after bd64bd2.
- The tree-stage trials on run 49's placement were run outside ``make``; only their figures quoted above were read. ``clock_adopt_outliers`` has no test of its own beyond the tree stages of runs 51 and 52.
- The global route's overflow after the clock routes are merged: not measured (as in run record 47).
- The partition's floorplan check did not run in run 51 (it runs in CI); the utilization figure is CI's on commit bc5a50e, whose partition RTL and placement flow are the head's.
- The hand-off's LEF pins were compared with the base top of the same build, as ``make handoff`` does, not with a build of release 1.1's commit; the base top's floorplan, macro and pin scripts and its RTL are unchanged since release 1.1 (``git diff 4bf55e8`` over them is empty).
- CI: ``make ci`` through ``.ci/run`` from a clean clone of commit 3c17a69 with an empty HOME passed 5 of 5 parts in 25 minutes (02:18 to 02:43 UTC on 2026-12-31), beside the top's ``--release`` run, and again from a clean clone of commit 4af1bb2 (the clock-wire check's two section readers made one) in 22 minutes (03:00 to 03:22 UTC).
