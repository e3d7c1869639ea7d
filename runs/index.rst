Runs
====

One row for each run that decided something. Setup is the worst slack at the slow corner and hold the worst at the fast corner unless the cell names another, both of the stage's own timing (ideal clocks before the tree, estimated wires before routing). Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Outcome
   * - 01
     - ddc_channel
     - synthesis, 24 taps
     -
     -
     -
     -
     -
     - 27,695 cells
     - 22,140 logic cells, ``TAPS`` set to 20
   * - 02
     - ddc_channel
     - placement, 24 taps
     - +0.58 ns (recovery -3.98 ns)
     - -87 ns (recovery)
     -
     -
     -
     - 394,427 um2
     - capture flops lose their reset
   * - 02
     - weever_ddc
     - placement
     - +0.32 ns
     - 0
     -
     -
     -
     - 231,122 um2
     - channel 40.32 um, macro x rounded down
   * - 03
     - ddc_channel
     - global route, 20 taps, scan
     - +0.151 ns
     - 0
     - +0.082 ns
     - 0
     -
     - 274,524 um2
     - detailed routing started
   * - 04
     - ddc_channel
     - GDS and sign-off, two runs
     - +0.135 ns
     - 0
     - +0.101 ns
     - 0
     - 0
     - 278,304 um2
     - electrical: 194, then 1 SRAM pin over the slew limit
   * - 05
     - ddc_channel
     - sign-off
     - +0.070 ns
     - 0
     - +0.006 ns
     - 0
     - 0
     - 279,258 um2
     - SIGNOFF PASS
   * - 06
     - weever_ddc
     - GDS, first sign-off (partial)
     - +0.361 ns
     - 0
     - -0.214 ns (slow)
     - 0
     - not run
     - 312,641 um2
     - SRAM clock pins on the wrong tree, rebuilt
   * - 07
     - weever_ddc
     - GDS and sign-off
     - +0.279 ns
     - 0
     - -0.872 ns (shift, slow)
     - 0
     - 0
     - 309,709 um2
     - not signed off: hold, slew, clock slew, antennas, skew
   * - 08
     - weever_ddc
     - GDS three times, partial sign-off (08c shown)
     - +0.116 ns
     - 0
     - -0.235 ns (shift, fast)
     - 0
     - not run
     - 314,503 um2
     - tree reworked, clock check passes; shift hold, slew and antennas open
   * - 09
     - both
     - ECO at both levels, GDS and sign-off
     - +0.353 ns
     - 0
     - -0.107 ns (shift, fast)
     - 0
     - 0
     - 319,899 um2
     - partition SIGNOFF PASS; top open on shift hold, two slew pins and one clock fanout
   * - 10
     - weever_ddc
     - tree and ECO reworked, GDS, partial sign-off
     - +0.407 ns
     - 0
     - +0.074 ns
     - 0
     - not run
     - 321,666 um2
     - hold, clock check and flat timing pass; 34 slew and 8 capacitance pins over
   * - 11
     - weever_ddc
     - ECO rerun, GDS, partial sign-off
     - +0.315 ns
     - 0
     - +0.073 ns
     - 0
     - not run
     - 323,611 um2
     - 4 slew pins; an rd_clk scan delay stage swapped by repair broke the shift window
   * - 12
     - both
     - ECO rerun at the top, GDS and sign-off of both levels
     - +0.345 ns
     - 0
     - +0.067 ns
     - 0
     - 0
     - 322,139 um2
     - partition SIGNOFF PASS; top open on slew at three pins of one net
   * - 13
     - both
     - ``make signoff`` from a clean checkout, synthesis to sign-off
     - +0.384 ns
     - 0
     - +0.077 ns
     - 0
     - 0
     - 322,724 um2
     - partition SIGNOFF PASS; top SIGNOFF FAIL on its stale pending row alone (slew clean); project clock check missed rd_clk skew, 0.506 ns
   * - 14
     - both
     - ``make signoff`` from a clean checkout, rd_clk leaves padded to 0.2 ns
     - +0.374 ns
     - 0
     - +0.083 ns
     - 0
     - 0
     - 323,019 um2
     - SIGNOFF PASS at both levels; every project check passes
   * - 15
     - both
     - ``make signoff`` from a clean checkout; stopped in the top's detailed routing
     - +0.151 ns (partition)
     - 0
     - +0.102 ns (partition)
     - 0
     - 0
     - 279,546 um2 (partition)
     - partition SIGNOFF FAIL on register clock-pin slew at typical, 150.84 ps against 150 (capture clock inverter); run overtaken by run 16
   * - 16
     - both
     - ``make signoff`` from a clean checkout; stopped in the top's ECO
     - +0.139 ns (partition)
     - 0
     - +0.100 ns (partition)
     - 0
     - 0
     - 279,566 um2 (partition)
     - partition SIGNOFF PASS; top ECO put slew buffers at the partitions' origins (2.1 ns edges), and the scan clock's trunk looped in shift
   * - 17
     - both
     - ``make signoff`` from a clean checkout; stopped in the partition's flow
     -
     -
     -
     -
     -
     -
     - stopped when run 16's scan clock loop was found
   * - 18
     - both
     - ``make signoff`` from a clean checkout; top stopped in global routing
     - +0.139 ns (partition)
     - 0
     - +0.100 ns (partition)
     - 0
     -
     - 279,566 um2 (partition)
     - partition SIGNOFF PASS; top repair stopped on RSZ-3006 at the scan-only delays
   * - 19
     - both
     - ``make signoff`` from a clean checkout; top stopped in its ECO routing, not converging
     - +0.139 ns (partition), +0.984 ns (top, extracted, before the ECO)
     - 0
     - +0.100 ns (partition)
     - 0
     - 0 (partition, top route)
     - 279,566 um2 (partition)
     - partition SIGNOFF PASS and ``--release`` PASS; top not finished
   * - 20
     - both
     - ``make signoff`` from a clean checkout; top stopped in its ECO (ODB-0368)
     - +0.139 ns (partition), +1.001 ns (top, extracted, before the ECO)
     - 0
     - +0.100 ns (partition)
     - 0
     - 0 (partition, top route)
     - 279,566 um2 (partition)
     - partition SIGNOFF PASS; top smp_clk sinks to 3.104 ns from misplaced leaves
   * - 21
     - both
     - stopped in the partition's routing
     -
     -
     -
     -
     -
     -
     - would have met run 20's ECO fault
   * - 22
     - both
     - ``make signoff`` from a clean checkout, both levels to sign-off
     - +0.139 ns (partition), +0.934 ns (top)
     - 0
     - +0.100 ns (partition), +0.059 ns (top)
     - 0
     - 0
     - 279,566 um2 (partition), 322,141 um2 (top)
     - partition SIGNOFF PASS; top FAIL on one slow scan clock net (1.356 ns), clock check on two clock-path edges
   * - 23
     - both
     - ``make signoff`` from a clean checkout, both levels to sign-off
     - +0.139 ns (partition), +0.984 ns (top)
     - 0
     - +0.100 ns (partition), +0.038 ns (top)
     - 0
     - 0
     - 279,566 um2 (partition), 325,770 um2 (top)
     - partition SIGNOFF PASS; top FAIL on one antenna net, clock check on top insertion (3.035 ns), one clock-path edge (0.522 ns) and the shift window (0.844 ns)
   * - 24
     - both
     - ``make signoff`` from a clean checkout; the top stopped at global route
     - +0.114 ns (partition), +0.561 ns (top, tree stage)
     - 0
     - +0.103 ns (partition)
     - 1 (top, Metal3, beside the notch's corner)
     -
     - 279,973 um2 (partition)
     - partition SIGNOFF PASS with stronger port buffers; the top's second leg trunk overflowed global routing by one track
   * - 25
     - both
     - ``make signoff`` from a clean checkout, one leg trunk; stopped at the top's global route
     - +0.114 ns (partition)
     - 0
     - +0.103 ns (partition)
     - 1 (top, Metal5, beside the notch's corner, development run)
     -
     - 279,973 um2 (partition)
     - partition as in run 24; the top's placement, 6% longer with the partition's new port buffers, overflows global routing either way
   * - 26
     - both
     - ``make signoff`` from a clean checkout, both levels to sign-off
     - +0.139 ns (partition), +0.779 ns (top)
     - 0
     - +0.100 ns (partition), +0.068 ns (top)
     - 0
     - 0
     - 279,566 um2 (partition), 320,849 um2 (top)
     - partition SIGNOFF PASS; top FAIL only on a stale pending row (no antenna net); clock check on one edge, 0.800 ns at the rd_clk mux's scan input in shift
   * - 27
     - both
     - ``make signoff`` without ``--record`` from a clean checkout of run 26's scripts
     - as run 26
     - 0
     - as run 26
     - 0
     - 0
     - as run 26
     - SIGNOFF PASS at both levels with the record check; clock check fails on run 26's edge
   * - 28
     - weever_ddc
     - run 26's build from the ECO on, delay lines moved beside their muxes
     - +0.711 ns (top, ECO)
     - 0
     - +0.080 ns (top, ECO, shift at fast)
     - 0
     -
     -
     - edge at the rd_clk mux cleared (0.072 ns), shift window missed (0.869 ns early); taken back
   * - 29
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of eaa7128 (delay lines beside their muxes, first rd_clk stage resized)
     - +0.139 ns (partition), +0.711 ns (top)
     - 0
     - +0.100 ns (partition), +0.040 ns (top)
     - 0
     - 0
     - 279,566 um2 (partition), 321,635 um2 (top)
     - SIGNOFF PASS at both levels and every project check passing (worst clock-path edge 0.347 ns, shift window 0.488 ns early); the closing run
   * - 30
     - weever_ddc
     - run 26's build from the ECO on, commit eaa7128
     - as run 29
     - 0
     - as run 29
     - 0
     - 0
     - as run 29
     - SIGNOFF PASS at both levels and every project check passing an hour before run 29; final netlist, DEF and parasitics identical to run 29's
   * - 31
     - both
     - ``make signoff`` without ``--record`` from a clean checkout of eaa7128, then ``signoff run --release`` and ``make handoff``
     - as run 29
     - 0
     - as run 29
     - 0
     - 0
     - as run 29
     - SIGNOFF PASS at both levels with the record check, every project check passing, ``--release`` PASS at both levels, hand-off PASS; release 1.0
   * - 32
     - both
     - ``make signoff`` without ``--record`` from a clean checkout of 75c9aed (smaller trees, partition outputs on ``sg13g2_buf_4``); the top stopped at global route
     - +0.210 ns (partition)
     - 0
     - +0.100 ns (partition); -4.05 ns at the top's global route
     - 0 (top, after 38 extra rounds)
     - 0 (partition)
     - 272,996 um2 (partition)
     - partition SIGNOFF FAIL only on the record check (11.98 mW); the top placed 10.6% longer and its tree nets above the partitions detoured on their global routes; port buffers taken back
   * - 33
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 7c0283c (release 1.1 candidate: trees, partition clock gates, frozen outline)
     - +0.097 ns (partition), +0.968 ns (top)
     - 0
     - +0.100 ns (partition), +0.081 ns (top)
     - 0 (top, after 40 extra rounds)
     - 0
     - 274,551 um2 (partition), 312,367 um2 (top)
     - SIGNOFF PASS at both levels with every goal (11.60 and 64.56 mW); the project's clock check fails at one pin (0.547 ns at the lower packet buffer's ``B_CLK``), so ``make signoff`` exits 1; ``--release`` and hand-off on its layout in the run record
   * - 34
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 15f7bd2 (far macro clock copies ``sg13g2_buf_16``), then ``signoff run --release`` and ``make handoff``
     - +0.097 ns (partition), +0.960 ns (top)
     - 0
     - +0.100 ns (partition), +0.063 ns (top)
     - 0 (top, after 43 extra rounds)
     - 0
     - 274,551 um2 (partition), 311,335 um2 (top)
     - SIGNOFF PASS at both levels with every goal (11.60 and 64.51 mW), every project check passing, exit 0 in 1 hour 16 minutes; ``--release`` PASS at both levels, hand-off PASS; release 1.1
   * - 35
     - both
     - ``make signoff`` without ``--record`` from a clean checkout of d273ed3 (release 1.1 and documents)
     - as run 34
     - 0
     - as run 34
     - 0
     - 0
     - as run 34
     - SIGNOFF PASS at both levels with the record check, every project check passing, exit 0 in 1 hour 6 minutes; final netlists, DEF and parasitics identical to run 34's
   * - 36
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 998e6ac: release 1.1 rebuilt, then the release 1.2 functional ECO on its top; then ``signoff run --release`` and ``make handoff``
     - +0.097 ns (partition), +0.665 ns (top)
     - 0
     - +0.100 ns (partition), +0.059 ns (top)
     - 0 (ECO: incremental global route of the touched nets)
     - 0
     - 274,551 um2 (partition), 317,504 um2 (top)
     - SIGNOFF PASS at both levels with every goal (64.73 mW; 685 cells added, none moved); every project check passing but the cell-kinds report, so exit 2 in 2 hours 11 minutes; the report fixed in 1ff0822 and rerun on its layout (PASS); release 1.2 (run record 36)
   * - 37
     - top (ECO)
     - ECO stage only, built twice side by side from run 36's start database, with release 1.2's sort, then with the fixed sort and the passes on every endpoint (commit a4ae96a)
     - +0.517 ns
     - 0
     - +0.055 ns (shift)
     - 0 (ECO: incremental global route)
     -
     - 317,752 um2
     - with release 1.2's sort the builds parted at the sweep; with the fix, identical at all 50 steps and in the final netlist, DEF and database; the closing check equals run 36's sign-off hold at every mode and corner (run record 37)
   * - 38
     - both
     - ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of a4ae96a
     - +0.097 ns (partition), +0.517 ns (top)
     - 0
     - +0.100 ns (partition), +0.0555 ns (top, shift)
     - 0 (ECO: incremental global route)
     - 0
     - 274,551 um2 (partition), 317,752 um2 (top)
     - SIGNOFF PASS at both levels with every goal (64.747 mW; 698 cells added, none moved); final netlist, DEF and database equal to run 37's builds; the project's clock check fails at one pin (0.518 ns at ``clktap_leg_upper/A``, a release 1.1 trunk that the router rerouted), so exit 2 in 3 hours 18 minutes beside run 39; ``--record`` rows not committed (run record 38)
   * - 39
     - both
     - ``make signoff PNR_THREADS=8`` from a clean checkout of a4ae96a, beside run 38
     - as run 38
     - 0
     - as run 38
     - 0
     - 0
     - as run 38
     - as run 38, with the record check against run 36's rows passing; final netlist, DEF and database equal to run 38's; exit 2 in 3 hours 24 minutes (run record 38)
   * - 40
     - top (ECO)
     - ECO stage only from run 37's start database with commit dda17ff (release 1.1's clock wires put back after each route and held as special nets)
     -
     -
     -
     - 0 (ECO: incremental global route)
     -
     -
     - stopped by the stage in the edit stage's antenna round: ``Error: edit.tcl, 527 1 nets left without wires: clknet_leaf_57_clktap_leg_clock``, the held clock nets having lost their route guides (run record 38)
   * - 41
     - top (ECO)
     - ECO stage only from run 37's start database with commit ce94204 (route guides given back)
     -
     -
     -
     - 0 (ECO: incremental global route)
     -
     -
     - stopped by hand in the func pass: every later route moved the same 28 clock nets again; an overlap count then found the put-back wires shorted to other nets, and the put-back was taken out of the flow (run record 38)
   * - 42
     - both
     - ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of abd19cb (every incremental global route of the ECO with ``-allow_congestion``)
     - +0.507 ns (top, sign-off)
     - 0
     - +0.0565 ns (top, shift, fast)
     - 0
     - 0
     - 317,460 um2 (top, 19,610 cells)
     - SIGNOFF PASS at both levels; clock check passing (clock-path slew 0.302 ns in func and 0.412 ns in shift at slow); ``checks/eco_clock_wires.py`` failing with 30 of release 1.1's clock nets rerouted by a few um each, so exit 2 in 2 hours 7 minutes (run record 42)
   * - 43
     - top (ECO)
     - edit stage only from run 42's start database, with a trial flow that holds every clock net as special wires in a detailed route started from the database, new cells kept clear of the held Metal2 wires
     -
     -
     -
     - 0 (ECO: incremental global route)
     - 24 after 22 iterations
     -
     - the route stalled at 24 to 31 violations between held clock wires and rerouted signal nets, then the router stopped with a segmentation fault writing its access points; a trial holding every routed net reached 763 violations and was stopped (run record 42)
   * - 44
     - both
     - ``make signoff PNR_THREADS=8`` from a clean checkout of abd19cb, after run 42
     - as run 42
     - 0
     - as run 42
     - 0
     - 0
     - as run 42
     - final netlist, DEF and database equal to run 42's; SIGNOFF PASS at both levels with the lock and record checks passing; ``checks/eco_clock_wires.py`` failing on the same 30 clock nets, so exit 2 in 1 hour 48 minutes (run record 42)
   * - 45
     - top (ECO)
     - ``make edit-eco PNR_THREADS=8`` from run 42's start database, then ``make signoff PNR_THREADS=6``, commit 0d9d0cc's flow (held clock nets FIXED in each detailed route, new cells kept clear of held Metal2 clock wires, held wires put back where the global router took them off)
     -
     -
     -
     - 0 (ECO: incremental global route)
     - 0 after 18 iterations; antenna rounds 0
     -
     - then ``make signoff PNR_THREADS=6`` in the same clone: closing check with every endpoint met (func setup +0.384 ns at slow, shift hold +0.062 ns at fast); ``checks/eco_clock_wires.py`` passing on the final DEF (784 kept, 17 with changed sinks, none rerouted); ``ddc_channel`` SIGNOFF PASS; the top's sign-off not finished at the stop (run record 45)
   * - 46
     - ddc_channel
     - ``make signoff PNR_THREADS=8`` from commit 2c12bec (28-bit decimator products, sign-off's extraction scaling), sign-off
     - +0.166 ns
     - 0
     - +0.103 ns (shift)
     - 0
     - 0
     - 276,210 um2
     - SIGNOFF FAIL only on the record check (excepted endpoints 2,737 against 2,721 recorded); 11.70 mW; locked bench, lock not compared (run record 46)
   * - 46
     - weever_ddc
     - release 1.1's flow on the new partition's views, stopped in the detailed route
     - -6.050 ns after the global-route stage
     - -163.9 ns
     - +0.053 ns at the stage's end; -5.320 ns (slow) before its repair
     - 0 after 20 extra rounds
     -
     - 314,936 um2
     - placed 3.1% longer than run 34 (1,684,448 um); three ``clktap_above`` tree nets detoured to about 4,100 um of guides; 705 hold buffers; a trial with the partition's views at the old extraction scaling placed at 1,700,743 um (run record 46)
   * - 47, 48
     - weever_ddc
     - ``make signoff --record`` and a build, from clean clones of d928826 (clock routes taken alone), stopped at the top's global-route stage
     - +0.705 ns at the stage's end
     - 0
     - +0.053 ns at the stage's end
     - not measured
     -
     - 307,824 um2
     - the stage's log check failed on 124 STA-0361 warnings: ``set_nets_to_route`` did not find the gated HUFF clocks by name (run record 47)
   * - 49
     - ddc_channel
     - ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean clone of 0075cd0, with ff38964, 93d751c and 2b39f16 pulled in before the stages that read them
     - +0.166 ns
     - 0
     - +0.103 ns (shift)
     - 0
     - 0
     - 276,210 um2
     - SIGNOFF PASS, lock compared, 11.70 mW; the project's clock check fails on the partition's smp_clk skew, 0.888 ns against 0.6 ns (run record 47)
   * - 49
     - weever_ddc_eco
     - as above, the ECO's top, sign-off
     - +0.187 ns
     - 0
     - +0.0597 ns
     - not measured
     - 0
     - 322,776 um2
     - SIGNOFF FAIL on one register clock pin's slew at typical, 193.33 ps against 150 ps, its leaf buffer about 970 um away; every other sign-off and project check passing but the clock check; 66.20 mW (run record 47)
   * - 50
     - both
     - the same build from a second clean clone of 0075cd0, stopped in the top's detailed route
     -
     -
     -
     -
     -
     -
     - stopped to free the cores once the top's first timing pass was found not to end without ff38964 (run record 47)
   * - 51
     - ddc_channel
     - ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean clone of 801e1be (ring macros on register leaves, far registers moved at the top), 7eb8c88 pulled in before the top's sign-off
     - +0.251 ns
     - 0
     - +0.100 ns
     - 0
     - 0
     - 276,716 um2
     - SIGNOFF PASS, lock compared, 11.71 mW; smp_clk skew 0.384 ns in the partition (0.888 ns in run 49); ``signoff run --release`` passes (run record 48)
   * - 51
     - weever_ddc_eco
     - as above, the ECO's top, sign-off; judged again on the same layout from bd64bd2 (pending list emptied, clock-wire check reads resized sinks)
     - +0.143 ns
     - 0
     - +0.0578 ns
     - 0 in the full route; after the alone clock routes are merged the router reports congestion (GRT-0115), not measured
     - 0
     - 314,361 um2
     - in the run SIGNOFF FAIL on the two stale pending rows alone and the clock-wire check failing on a resized sink, exit 2; from bd64bd2 SIGNOFF PASS (31 checks), every project check passing, ``--release`` and ``make handoff`` passing; 64.21 mW (run record 48)
   * - 52
     - both
     - ``nice -n 19 make signoff PNR_THREADS=8`` from a second clean clone of 801e1be, 7eb8c88 pulled in as in run 51
     - +0.143 ns
     - 0
     - +0.0578 ns
     - 0 in the full route; after the alone clock routes are merged the router reports congestion (GRT-0115), not measured
     - 0
     - 314,361 um2
     - final netlists, DEF and databases identical to run 51's at both levels; the top's sign-off failed as run 51's, and on the record check against run 36's rows, exit 2 (run record 48)
