Weever-DDC design review
========================

Before design work the plan was worked through concrete cases of normal operation, limits, mode changes and budgets, and every fault that could be shown with a failing case was fixed in the plan or in Weever-DDC interface. Rows R1 to R12 come from the first reading and S1 to S5 from a second reading of the fixed plan. Rows C1 to C8 come from a reading of the signed-off layout of run 14 and of its hand-off views, C9 and C10 from runs 19 and 20, and C11 and C12 from runs 22 and 23. Rows P1 to P3 come from a reading of release 1.1's clock gates, separate from their design, against the requirements and the plan, and P4 and P5 from the runs of that release. Rows E1 to E13 come from a reading of release 1.2's ECO plan, its RTL patch, scripts and first trials on release 1.1's routed top, separate from their design. Rows E14 and E15 come from a rebuild of release 1.2 from a clean checkout that failed sign-off (run record 37), row E16 from the two clean runs of the fix (run record 38), and row E17 from the run of the fix for E16 and the trials at holding release 1.1's clock wires (run record 42). Rows E18 and E19 come from failing cases of the partition's filter and of the bridge under reset skew, E20 and E21 from a reading of the crossing reasons and the extraction scaling against the RTL and sign-off, E22 from run 46 (run record 46), E23 from the development build of run record 47, and E24 and E25 from run 49 (run record 47), fixed in run record 48. Testbench runs are named by their ``+test`` plusarg, and sign-off checks by the check or script. A run marked passing passes in the current testbench, and a check marked passing or failing names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run (status)
   * - R1
     - The packet buffer's pointers were reset per side. ``rd_rst_n`` alone with a few hundred words stored restarted the reader at address 0 and resent stale words, and the writer's Gray copy jumped by several bits. ``smp_rst_n`` alone mid-event gave the mirror case and an event without ``rd_last``.
     - high
     - One reset island. Either reset clears both pointer sets, their synchronizers, the end-address queue, the sequencer's event and the readout registers, and ``rd_valid`` stays low until both sides are out of reset.
     - ``+test=resets_alone`` (each reset alone in mid-readout, with about 200 words in the buffer at ``rd_rst_n``), ``+test=sweep_pointer`` (ten resets of alternating sides stepped across the pointer crossing) and ``+test=resets_all`` at two seeds, each checking that no stale or repeated word leaves (passing)
   * - R2
     - ``rd_last`` had nowhere to come from. Every bit of the buffer is packed code, an event can be eight times the buffer, and the header is written before the length is known.
     - high
     - A four-entry end-address queue, written at each flush, with its count crossing to rd_clk as a Gray pointer. ``rd_last`` rises when the read address equals the head entry, and the sequencer waits while the queue is full.
     - ``+test=events`` (four short events queued behind a stalled readout, arming held off while the queue is full, a header-only event), with ``rd_last`` checked on every word of every run (passing). The sign-off crossing check with the queue as a qualified crossing (passing, run 14)
   * - R3
     - The ADC data were captured inside their switching window. The ADC changes its data 0.4 to 3.5 ns after the clock edge at our pin, and our tree delays that clock 1 to 4 ns. A rising-edge capture lands inside the switching window at the fast corner and misses setup at the slow corner.
     - high
     - Capture on the falling edge at the partition pins and retime on the next rising edge. The ADC budget is held against the pin and the capture registers are clocked apart.
     - Sign-off timing of the ``adc*`` ports against the pin at slow and fast (passing at both levels, run 14). The flat timing script, with the partition's capture-flop exception read at the top (passing, run 14: setup +0.055 ns, hold +0.058 ns)
   * - R4
     - A trigger soon after a release, or a software trigger just after ``smp_rst_n``, froze a ring holding unwritten or already-sent samples. A second trigger during the post-trigger count overwrote the first event's time stamp.
     - high
     - The sequencer arms only when every ring holds 2,048 - ``POST_TRIG`` samples written since the last release or reset. Time stamp, masks and event number are latched from the accepted trigger alone, and every other trigger is dropped and counted.
     - ``+test=events`` (software triggers in the first accesses after reset, a trigger storm that meets the first cycles after every release, second triggers dropped and counted), ``+test=reload`` (trigger before the refill dropped) and ``+test=regs`` (POST_TRIG latched at acceptance) (passing). The four-state reset simulation (passing)
   * - R5
     - The first AHB transfer after ``hresetn`` was lost behind a two-flop release and answered OKAY. A transfer waiting on the bridge when ``smp_rst_n`` fell hung the bus for the whole reset.
     - high
     - The AHB front end runs directly on ``hresetn``, timed as an AHB input. Accesses to the smp_clk domain in reset or leaving it, a waiting one included, end with ERROR, and either domain's reset clears the bridge handshake.
     - ``+test=resets_alone`` (first transfer after ``hresetn`` and after ``smp_rst_n``, a transfer waiting on the bridge at ``smp_rst_n``), ``+test=sweep_bridge`` (``smp_rst_n`` over a bridge read at 34 offsets and ``hresetn`` over a bridge write at 12) and ``+test=resets_all`` (passing)
   * - R6
     - In shift, hclk and rd_clk registers got ``scan_clk`` about 2 ns before the smp_clk registers, against the 0.8 ns window that sign-off holds on scan port paths. Every functional crossing is timed in shift too.
     - high
     - A scan-only delay ahead of the hclk and rd_clk scan clock muxes, sized so that every register of both levels sees ``scan_clk`` within 0.8 ns of the mean at every corner. Functional insertion is unchanged.
     - ``+test=scan_reset`` (resets, register accesses and an event on ``scan_clk`` alone, passing). Sign-off clocks and slack in shift at every corner (passing, run 14), and the insertion and skew script in shift (passing, run 14: every register within 0.40 ns of the scan_clk mean at slow)
   * - R7
     - Four separate return buses and the shared lines needed about 235 wires in the 60 um strip above the partitions, against about 190 usable tracks.
     - medium
     - Each partition drives zeros unless selected, and OR stages at the partitions' top edges merge the buses, so about 100 wires cross the strip.
     - Global-route overflow of the top (passing, 0 overflow in runs 06 to 10, 13 and 14) and the floorplan check script (passing)
   * - R8
     - A table reload mid-event made the rest of the event undecodable, a coefficient reload could fire a false trigger, and a code length of 17 or more pushed the bit pointer past 127.
     - medium
     - Table writes during an event, coefficient and threshold writes to an enabled channel and lengths outside 1 to 16 end with ERROR. Code bits above the length are ignored and the trigger is blanked after an enable.
     - ``+test=regs`` (lengths outside 1 to 16, coefficient and threshold writes to an enabled channel, table and coefficient writes while busy and frozen) and ``+test=reload`` (refused writes during an event, whose body is unchanged) (passing)
   * - R9
     - SRAM input hold was taken as 1.0 ns, but the slow Liberty reaches 1.09 ns at normal slews and 1.38 ns at the table's edge, so a flop's clock-to-Q misses by about 0.5 ns. An early macro clock to cover it breaks the skew limits.
     - medium
     - Macros stay on the balanced tree, every macro input is registered in its own domain, and hold is fixed with delay cells (about 1% of area).
     - Sign-off hold at slow, typical and fast in both modes (passing at both levels, run 14, after the hold ECO of each level) and the hold-buffer area script (passing, run 14: 1.85% at the top and 0.39% in the partition)
   * - R10
     - A rectangular fallback for the L put the ADC pins inside a blocked rectangle, and the abstract would have covered the ADC.
     - medium
     - The outline is a rectilinear L from the first floorplan on. A stage that cannot handle it is listed as a tool fault.
     - The top's early sign-off in CI, and sign-off placement, routing, DRC and LVS on the L outline (passing, run 14)
   * - R11
     - The 52% utilization could be read as sign-off's figure, which counts the macros and reads about 65% on the same outline.
     - low
     - The 52% is standard-cell utilization, measured by our own script, and the outlines are sized from it.
     - The floorplan check script in CI (passing)
   * - R12
     - The 8,192-cycle event holds only while the readout keeps up, because rd_clk drains at most 0.8 words per smp_clk cycle.
     - low
     - The bound (about 59 coded bits a sample) is stated, and the flow control loses nothing beyond it.
     - ``+test=workload`` (``FIGURE event_cycles`` 8218) and ``+test=incompressible`` (60 coded bits a sample with the readout throttled, no word lost) (passing)
   * - S1
     - ``rd_last`` could be missed, because the end address and the data write pointer cross to rd_clk separately and the data pointer can arrive a clock before the queue count.
     - high
     - The end-address entry is published at least two smp_clk cycles before the write pointer exposes the last word, and the SDC bounds the skew between the two crossings to less than one smp_clk period.
     - ``+test=events`` (an event with the readout keeping up, so the buffer runs nearly empty) with ``rd_last`` checked on every flush word of every run (passing). The skew bound in sign-off timing (passing: constrained and exceptions, run 14)
   * - S2
     - Arming ignored the channel enable, so an event could hold samples of an old or half-loaded filter, and a station with one channel disabled never armed.
     - high
     - Every ring is written whatever its enable, and the fill count restarts while any channel's trigger is blanked. Disabled channels are left out by the read mask latched at acceptance, and coefficient and threshold writes are refused while the channel is enabled or an event is in progress.
     - ``+test=reload`` (channel 1 disabled for one event, then reloaded and enabled while armed) (passing)
   * - S3
     - A reset of one domain cleared registers asynchronously while their neighbours in other domains were still running. The readout word changed outside its output budget, the freeze dropped mid-cycle and a register write was left half done.
     - high
     - Each foreign reset's assertion and release pass a two-stage synchronizer and act as a synchronous clear. Crossed pointers pass three stages, so the clear arrives first.
     - ``+test=resets_alone``, ``+test=sweep_pointer`` and ``+test=resets_all``, with the sink checking in every run that a valid word holds until it is taken (passing)
   * - S4
     - ``smp_rst_n`` alone cut an event short without ``rd_last``, and the next event was merged into it.
     - high
     - The readout keeps an event-open bit in rd_clk that ``smp_rst_n`` does not clear, and sends the abort word 0xA5E1_0000_0000_0000 with ``rd_last`` before any new event.
     - ``+test=resets_alone`` and ``+test=sweep_pointer`` (abort word after ``smp_rst_n`` in mid-readout, then a whole event) (passing)
   * - S5
     - The place where ``smp_rst_n`` is synchronized was open, and a synchronizer per partition could release the channels a clock apart and invert one channel's mixer phase.
     - medium
     - One synchronizer in the top drives all partitions and the top's smp_clk logic, with recovery and removal timed. The mixer and decimator phase starts from it alone.
     - ``+test=phase +seed=3`` (the same ADC data on all four channels after releases at two random phases) (passing). Sign-off recovery and removal timing (passing at both levels, run 14)
   * - C1
     - Every transition was held to 1.0 ns, clock paths included. Run 14 left 0.80 ns edges at four rd_clk leaf buffers, on one tree net that ran 1.1 mm from its driver, and 0.58 ns at leaves of the leg's smp_clk tap. A slow edge inside a tree adds wire delay that does not track the cells between corners, and the skew budgets pay for it.
     - medium
     - A clock-path limit of 0.5 ns, derived in the section Clock-path transition of Weever-DDC plan, set with ``set_max_transition -clock_path`` in both modes at both levels. The top's trees are built to 0.4 ns on estimates: a tree buffer whose loads lie together far away moves halfway toward them, and farther loads get repeaters at most 700 um apart.
     - ``checks/clock_tree.py`` at every corner and mode against the SDC's limit. On run 14's layout with the new SDC it fails (0.812 ns at 11 pins at slow). Run 16, on the database of the ECO's shift pass, flat at slow and fast: worst clock-path edge 0.488 ns over 13,343 clock pins (passing). Run 22, flat: 0.516 ns in func at ``clkbuf_0_u_register_bank.config_clk/A``, the root of a gated tree far from its clock gate, and 1.347 ns in shift at the rd_clk scan-only delay input, behind an ``sg13g2_buf_1`` 440 um away (failing). Commit 6f113af moves gated roots beside their gates and upsizes the buffer ahead of each delay line. Run 23 on that commit: both gone, and the worst edge is 0.522 ns at ``clkbuf_leaf_108_clktap_leg_clock/A``, a leaf that was moved to its registers and then adopted far from its driver. The tree stage now checks the nets of such leaves again (commit 4b471f1). Run 26: func 0.361 ns, but in shift 0.800 ns at ``u_rd_clk_mux.u_mux/A1``, where the last scan-only delay cell, kept a delay cell since that commit (row C11), drives a 650 um run (failing). A trial that moved each delay line beside its mux in the ECO (run 28) brought that edge to 0.072 ns and the worst to 0.348 ns, but the rd_clk registers then reached ``scan_clk`` 0.869 ns before the mean, so it was taken back until the line is resized with the move. Commit eaa7128 makes the move and turns the first rd_clk stage back into the longest delay cell. Run 29, clean checkout: worst clock-path edge 0.347 ns in both modes at slow, the shift window 0.488 ns early and 0.279 ns late of the mean (passing)
   * - C2
     - The ECO gave a strong driver to every net with a pin over 0.85 ns on extracted wires (41 nets in run 14), and SRAM inputs, whose own limit is 0.595 ns at slow and 0.38 ns at fast, relied on repair margin alone. The cause was in the wire estimates. The platform's Metal5 capacitance is 0.086 fF/um, against 0.178 fF/um in the partition and 0.194 fF/um at the top fitted over run 14's extracted nets, and the top runs a third of its long wires on Metal5. Estimates were also nominal while sign-off's extraction takes capacitance 12% up and down at the corners.
     - medium
     - Wire estimates per corner, 11% up at slow and down at fast, with Metal5 at 0.185 fF/um, in every stage that estimates. The ECO's threshold is 15% under each pin's own limit, read from the slew check net by net.
     - ECO counts: run 14's routed top before its ECO, under the new threshold, 56 slow nets. Partition: none in runs 15 to 19. Top: 35, 30 and 48 in the three passes of run 16 and 50 in the first pass of run 19, most of them partition output pins (``ring_rd_data``, ``cfg_rdata``) and the partition-edge nets with their antenna diodes. The estimate did not lower the count at the top. Run 22: 26 slow nets in the first pass and none in the shift and last passes. Most of the top's slow nets are driven by the partition's output port buffers, ``sg13g2_buf_1`` cells sized for the SDC's 20 fF load. An ``sg13g2_buf_4`` there (runs 24 and 25) changed the top's timing-driven placement, which came out 6% longer and overflowed global routing, so it was taken back (commit c9d302b) and the ECO still mends these nets. Run 26: 12, 0 and 0 slow nets in the three passes, after run 23's 36, 3 and 0. Run 29: 12, 1 and 0 (open at its cause)
   * - C3
     - No record named the worst paths. The partition's +0.070 ns and the flat +0.055 ns were one path, a ring macro's read data through an ``sg13g2_inv_1`` and an ``sg13g2_a21oi_1`` over 617 um to its ``ring_rd_data`` register. Setup was last repaired on placement estimates and lost 0.43 ns from there to the extracted wires.
     - medium
     - ``make report-paths`` writes the 20 worst setup paths at slow and hold paths at fast for each level and mode, with depth, cell and wire share, skew and the limiting cause. The partition's setup is repaired again on the global routes with 0.15 ns in hand.
     - Partition setup +0.070 ns in run 14, +0.139 ns in runs 19 and 22 (sign-off, passing). ``make report-paths`` in run 22: the partition's worst path is still the ring macro's read data (+0.148 ns), the top's is ``hresetn`` into its synchronizer (+0.937 ns); flat setup +0.121 ns (passing)
   * - C4
     - The plan gave 86,000 placed cells and the layout had 102,836, counted by hand.
     - low
     - ``make report-cells`` counts each level's placed cells by kind, and the plan gives the measured size.
     - ``make report-cells`` on run 14's final databases: 102,836 placed cells by kind, (passing). Run 22: 102,731 (top 19,331, partition 20,850). Run 26: 102,666 (top 19,266, partition 20,850). Run 29: 102,710 (top 19,310, partition 20,850), by kind in the section Placed cells of Weever-DDC plan
   * - C5
     - Four mutants of the top survived: ``hrdata`` changed during AHB wait states, two registers without reset that no port shows, and one around ``op_first``.
     - low
     - A check that ``hrdata`` holds through wait states, and written reasons in the section Mutants of Weever-DDC test plan for the survivors that no port can show.
     - Top 27 and then 28 of 30 mutants caught (``hrdata`` mutant killed, commit 9064658), control 19 of 20. The other three are shown equivalent in the section Survivors and equivalent mutants of Weever-DDC test plan (passing)
   * - C6
     - The SDC sourced the sign-off command's helper and kept budgets and latencies in Tcl variables, so it could not be read alone by another tool.
     - medium
     - The hand-off writes each level's SDC per mode and corner with every command resolved to numbers, from a script that fails on any command it cannot resolve (seen to fail on two bad inputs in the check self-test).
     - ``make handoff``: each resolved SDC reads alone in OpenSTA and gives the committed SDC's worst setup and hold within 0.1 ps. On run 14's layout, in a development run of the hand-off (passing). Not run on a later layout
   * - C7
     - The 96 ADC pins and ``smp_clk`` stood 1.58 um inside the notch edge, because the pin script counted 40 um down from the partitions rather than from the outline.
     - medium
     - The pin script reads the notch edge from the outline.
     - Runs 18 and 19, placed database: pins at y 430.92 to 431.92 on the notch edge (passing)
   * - C8
     - The partition's timing views, which the top is built and signed off against, were optimistic against flat timing by up to 0.16 ns of hold at the boundary at slow. The model ignores the derate on its check arcs and took the input loads and port budgets of the partition's SDC into its arcs.
     - medium
     - The views are written without port budgets and input loads, and each check arc gets the difference between its derated and its nominal value.
     - ``checks/view_timing.py`` in ``make handoff``, with a tolerance of 0.025 ns. On run 14's layout the views written this way were within 0.023 ns of flat timing, where run 14's own views were optimistic by up to 0.159 ns of hold (passing). The partition views of runs 16 to 19 are written this way
   * - C9
     - The notch's inner corner carried every route between the lower leg and the strip below the partitions, through the 22 um between the notch and the lower packet buffer macro's halo, and held cells with up to 113 pins per 20 um tile. Run 19's ECO routing stopped there at 97 violations, every one within 50 um of the corner.
     - high
     - A hard placement blockage of 95 x 60 um over the corner (section Top outline of Weever-DDC plan).
     - Run 19's ECO rerun on its own routed database (97 violations, all at the corner). With the blockage, the ECO's three passes on run 20's routed top converged and ended with 0 antenna nets (development run)
   * - C10
     - The tree builder placed leaf buffers of the top far from their registers, 36 of them over 100 um on run 19's placement and 164 on run 20's, many on the die's lower edge under registers 400 um up. Run 20's latest smp_clk sink read 3.104 ns against 3.0 ns behind such a leaf.
     - medium
     - The top's tree stage moves every leaf buffer over 100 um from the centroid of its registers to it, with its dummy loads.
     - Tree stage on run 20's placement: 162 leaves moved, 2 left over 100 um. Runs 22 and 23: the top's smp_clk registers at 2.49 to 2.96 ns and 2.51 to 3.04 ns, the latter over 3.0 ns by 0.035 ns after the ECO's rerouting. The leg's tree was the cause: its upper levels stood between the packet buffer macros and fed the strip below the lower macro across it and back. The leg now has two taps on one trunk, split at the lower macro's middle, and gated roots stand beside their gates. Run 26: 2.31 to 2.80 ns; run 29: 2.32 to 2.79 ns (passing)
   * - C11
     - The top's tree stage repaired timing before it marked the scan-only delays dont_touch, and turned the last rd_clk stage into an ``sg13g2_buf_2``. In run 23 the rd_clk registers then reached ``scan_clk`` 0.844 ns before the mean, against a window of 0.8 ns.
     - medium
     - The delay cells and the nets on them are dont_touch through the tree stage's repair, as in the later stages.
     - Tree stage on run 23's placement: every stage keeps its delay cell. Run 26: the shift window at slow is 0.309 ns early and 0.244 ns late of the mean. Run 29, with the lines beside their muxes and the first rd_clk stage at the longest delay cell: 0.488 ns early and 0.279 ns late (passing)
   * - C12
     - One antenna net was left after the ECO's three diode rounds in run 23 (ratio 255 against 200 on Metal2), the input of a long-wire ``sg13g2_buf_8`` that had taken ten diodes, none joined to it on Metal2.
     - medium
     - A buffer whose input still breaks the ratio after the rounds becomes an ``sg13g2_buf_16``, which doubles its gate area.
     - Run 23's ECO database: the net clears with the upsizing (development run). Run 26: three buffers upsized in the first pass, no antenna net after any pass, and the sign-off finds none (its antenna check failed only on the stale pending row). Run 29: three upsized in the first pass, antenna check passing
   * - P1
     - The partition's clock gates of release 1.1 put port registers (``cfg_rdata``, ``ring_rd_data``, the access address and data) behind trees that share only the ``smp_clk`` pin with the ungated registers and the ring macros. The ring read path from macro to ``ring_rd_data`` lost its 0.109 ns of clock reconvergence credit, ``ring_rd_data`` was clocked 0.173 ns before the mean of the ungated registers, and the partition's skew at slow rose from 0.460 to 0.512 ns (routed trial of the change against release 1.0's netlist with the same scripts, before the ECO).
     - low
     - None needed: the worst port register stood 0.305 ns from the mean against sign-off's 0.5 ns, the skew under the 0.6 ns limit, and the ring read path kept +0.30 ns of setup at slow. The plan's read-path margin states the lost credit.
     - Routed trial of the change; sign-off's clocks and slack checks and the project's clock check in run 33
   * - P2
     - The equivalence check that shows the gated modules equal to release 1.0's was run by nothing, and its bad input (``cfg_rdata``'s gate without the cycle that clears the read data) was never applied, so a later edit that broke equivalence would land unseen.
     - low
     - ``make signoff`` runs the check with the project's checks and CI's check part runs it too. The self-test applies the bad input and expects the proof to fail.
     - ``checks/selftest.sh`` (fails at step 10 of the registers proof as planted); ``checks/gating_equivalence.sh`` in run 33 and in CI
   * - P3
     - The plan listed the clock gates of the first plan, among them the ring write path and the coder and packer, and not those of release 1.1, and its read-path margin assumed ``ring_rd_data`` on the balanced register tree.
     - low
     - The plan's sections Clock gates and Read path margin now give the gates of both releases, the candidates left ungated and the lost reconvergence credit.
     - Document reading
   * - P4
     - The partition's outline was derived from its cell area at 52% utilization. The clock gates added 227 um2 of cells and the height rounded up by one row to 873.18 um, over the outline goal (823,580 against 820,100 um2), and the taller partitions moved the rails under the top's ``smp_clk`` mux, whose connection check stopped the top's placement.
     - high
     - The partition's floorplan keeps the 226 rows of its outline at the RTL freeze and reports the utilization that the netlist gives on it (52.0%), stopping above 55%.
     - Partition trial on the taller outline (goals failing, 823,580 um2); run 33's partition at 820,018 um2
   * - P5
     - An ``sg13g2_buf_4`` port buffer on each partition output, meant to remove the top's slow nets at their cause, made the top's placement repair buffer 97 fewer nets and the top's placement 10.6% longer. Global routing then detoured the tree nets of the tap above the partitions through the crowded strip, each long wire about 1.5 ns, and hold at global route fell to -4.05 ns at 204 endpoints (run 32).
     - high
     - The port buffers stay at ``sg13g2_buf_1``, as in runs 24 and 25, and the ECO gives the slow nets their strong drivers after routing.
     - Run 32 (stopped at the top's global route); run 33 with the port buffers back
   * - P6
     - The top's smaller leaves of release 1.1 left the packet buffer macros hanging on copies of ``sg13g2_buf_4`` leaves. The copy for the lower macro's ``rd_clk`` stands at its leaf, 455 um from the macro, and drove ``B_CLK`` with a 0.547 ns edge at slow in both modes against the 0.5 ns clock-path limit (run 33). Sign-off's own check held the pin to the macro's Liberty limit of 0.595 ns and passed it.
     - medium
     - A macro's clock copy that stands over 150 um from the macro's pin is an ``sg13g2_buf_16`` (``clock_macros_attach``).
     - Tree stage on run 33's placement: both far copies of the lower macro get the cell and the tree's other figures stay. Run 34: the project's clock check passes, with the worst ``rd_clk`` edge 0.295 ns and the worst clock-path edge 0.390 ns
   * - E1
     - The testbench, model and vectors had no release 1.2 patch, so the release 1.1 bench would read ``ID`` as 0x5744_4301 and 0x034 as unmapped, and nothing tested ``PPS_PERIOD`` or ``STATUS`` bit 3.
     - high
     - ``eco/tb.patch`` and ``eco/model.patch``, written from the specification by another engineer than the RTL's, with a test for every case of Weever-DDC interface, section Release 1.2 addition.
     - Release 1.2 tests of Weever-DDC test plan: sign-off's bench and gatesim on the ECO's configuration, and ``checks/pps_wrap.sh`` for the 2^32 case (passing, run 36)
   * - E2
     - The ECO's ``[frozen]`` table had no exceptions and no reason, while the ECO removes cells and adds clock sinks.
     - medium
     - ``flow/weever_ddc_eco/frozen.py`` writes the removed cells and the new flops into the table, with the reason.
     - Sign-off's frozen check on the ECO's layout (passing, run 36)
   * - E3
     - Each copied gate started at the mean of all its pins, which for gates on the partitions' read data lay inside a partition. Legalisation moved such gates and their repair buffers up to 456 um, and one read path ran up and down the left leg: ``bridge_rdata[1]`` setup fell to +0.529 ns at slow before repair, against +2.399 ns in release 1.1 extracted the same way.
     - high
     - A new cell starts at the mean of the pins it drives, in rounds back from the registers, a point over a macro or within 20 um of one moves to the nearest side, and the stage reports how far legalisation moved the new cells.
     - Edit stage log of run 36: median move 15.4 um, largest 67.0 um (against 456 um in the first trial); sign-off slack on the ECO's layout (passing, run 36)
   * - E4
     - The sweep looked at each net once and counted a diode as a load, so 43 dead cells (215 in the first trial) were left driving nothing.
     - medium
     - The sweep repeats until nothing more goes, takes the diodes with the driver that they alone held, and the stage stops if any cell is left driving nothing.
     - Edit stage log of run 36: 322 cells removed, 6 of them diodes, and no cell driving nothing (passing); sign-off's structure check (passing, run 36)
   * - E5
     - Release 1.1 cells that repair resized were free to move in legalisation (two synchronizer stages in the first trial, four gates in the second), against the frozen placement.
     - medium
     - Every release 1.1 cell is locked in each legalisation, and a resize of one that would overlap a neighbour is undone.
     - Sign-off's frozen check, ``cells_moved`` 0 as a goal (passing, run 36)
   * - E6
     - The 34 flops and their incrementer raised one 100 um bin from 50.8% to 78% cell density.
     - medium
     - The flops now stand beside their loads in the read multiplexer and split over chains 8 and 9; no cap per bin was added. Detailed routing closed, so the bin is listed in the release notes as a weakness, not fixed.
     - Edit stage's detailed route with no violation; sign-off's routing and DRC checks on the ECO's layout (passing, run 36)
   * - E7
     - An endpoint that ABC's sweep left undecided counted as changed and was patched silently, and nothing compared the changed registers with those meant to change.
     - medium
     - Each output that the sweep leaves is solved alone with no conflict limit, and the stage stops on an undecided one or on any register not in ``eco/registers.txt``.
     - ``checks/selftest.sh`` case ``eco_cones`` (a patched netlist that changes the wrong register fails, in CI); run 36's cone report: 34 proved different, 0 undecided
   * - E8
     - The edit stage read the SDC before it set the propagated-clock flag, so its repair saw ideal clocks.
     - low
     - The flag is set first.
     - Edit stage script, read; no test shows it
   * - E9
     - New flops hang on the nearest leaf with room, up to 99.5 um away, and the other sinks of those leaves were not among the endpoints that the ECO repairs.
     - low
     - The data and scan pins of every register on a leaf that gained a sink are repaired endpoints. No bound on the distance was added; the insertion and skew checks judge the result.
     - ``checks/clock_tree.py`` and sign-off hold on the ECO's layout (passing, run 36)
   * - E10
     - Chain 8 grew to 893 flops, the longest chain, and the integration notes' chain lengths went stale.
     - low
     - Each new flop joins the chain whose flop is nearest, so 20 go to chain 8 and 14 to chain 9.
     - ``checks/scan_shift.py`` on the ECO's netlist: 12 chains of 7,755 flops (passing, run 36); chain lengths in Weever-DDC integration notes
   * - E11
     - The specification gave one hclk cycle of ERROR after ``smp_rst_n``, called ``PERIOD_VALID`` a whole second, read a missing pulse as the wrap, and said nothing of pairing ``PPS_PERIOD`` with ``SECONDS``.
     - low
     - Reworded in Weever-DDC interface, section Release 1.2 addition, with a read order for pairing.
     - Release 1.2 tests of Weever-DDC test plan
   * - E12
     - The ECO plan no longer matched its scripts after net reuse was added.
     - low
     - Weever-DDC release 1.2 ECO rewritten to the final scripts.
     - Document
   * - E13
     - Net reuse took database nets however far away, so weak release 1.1 gates drove new loads 446 um away with 2.17 ns edges.
     - medium
     - No bound on distance: the ECO's passes on extracted wires give each such net a strong driver. Listed as a weakness in the release notes.
     - Repair pass logs and sign-off's electrical check on the ECO's layout (passing, run 36)
   * - E14
     - Two builds of the ECO from the same start database parted. The edit stage swept the dead gates and nets in an order sorted on their Tcl names, which are memory addresses, and the database then handed the freed places to later cells and nets in a different order each run, so ``repair_design`` and everything after it came out differently; a rebuild of release 1.2 gave 686 cells added and +0.625 ns of setup against run 36's 685 and +0.665 ns.
     - high
     - The sweep sorts by object name (commit a4ae96a). ``ECO_CHECKPOINTS`` writes each step's database, DEF and netlist so that builds can be compared step by step.
     - Two builds from run 36's start database, identical at all 50 checkpoints and in the final netlist, DEF and database (run 37); runs 38 and 39 from clean checkouts gave the same final netlist, DEF and database as those two builds
   * - E15
     - The ECO's passes judged only the endpoints on changed nets, on parasitics 11% up and down in resistance and capacitance, where sign-off scales capacitance alone by 12%. The rebuild's stage read -0.004 ns of hold at fast in func where sign-off read -0.020 ns (``accumulator[95]/SCD``), and -0.006 ns in shift where sign-off read -0.042 ns (a read pointer synchronizer), both on endpoints that the ECO did not touch, and the stage went on.
     - high
     - Every endpoint judged at slow, typical and fast on sign-off's extraction, in rounds until the routed result is clean, and a closing check in both modes that stops the build (commit a4ae96a).
     - Closing check on run 36's database equal to run 36's sign-off hold at all six mode and corner pairs (run 37); the new passes mended both endpoints of the rebuild's misses in run 37's builds; ``make check-eco-timing-bad`` stops (run 37); SIGNOFF PASS for the ECO's top and flat timing passing in runs 38 and 39 (hold +0.0555 ns)
   * - E16
     - The detailed router rips up and routes again every net in a window with a violation, release 1.1's clock nets among them, whatever their dont-touch flag says. In runs 38 and 39 it rerouted 38 clock nets whose pins the ECO does not change; the upper leg's trunk came out on lower layers with a clock-path slew of 0.518 ns at slow at ``clktap_leg_upper/A``, over the project's limit of 0.5 ns (run 36's worst clock-path slew was 0.302 ns).
     - high
     - The trunk's reroute came from the incremental global route, which cleared the overflow of the changed nets by taking the wires off 108 untouched nets, the trunk and two leaves among them; with ``-allow_congestion`` it takes the wires off none, and every incremental global route of the ECO now runs with it (commit abd19cb). ``checks/eco_clock_wires.py`` (``make check-eco-clock-wires``, in ``make signoff``) fails a layout that changes the wires of such a clock net; the detailed router's own moves are row E17.
     - Project clock check failing in runs 38 and 39 and passing in run 42 (worst clock-path slew 0.302 ns in func and 0.412 ns in shift at slow; the trunk moved 7.68 um of Metal5 to Metal3 where run 38's had moved 246 um); ``checks/eco_clock_wires.py`` failing on run 38's and run 36's final DEF (38 and 35 nets rerouted) and on its self-test case
   * - E17
     - With the incremental global route fixed, the detailed router still moves release 1.1's clock nets where it clears a violation beside the ECO's new wires: 30 of them in run 42, none by more than 6.0 um of length, 14 by moving 8.7 to 51.4 um of Metal2 up to Metal4, the trunk by 7.68 um of Metal5 to Metal3. The clock check passes on that layout, but the project's check that release 1.1's clock wires are kept fails.
     - medium
     - Partly fixed in commit 0d9d0cc, not yet shown on a full build. In every detailed route, the held clock nets (clock nets that still have release 1.1's wires) get FIXED paths, which the router does not rip up. Every legalisation keeps cells clear of the held Metal2 wires. Held wires that the global router takes off are put back from copies. On the edit stage of run 45 the route ended with 0 violations and the check passed, with none rerouted. The earlier holds (run record 42) stalled, and the likely cause is new cells' pins under held Metal2 wires (run record 45). No clean run has been made, so release 1.2.1 is not made.
     - ``checks/eco_clock_wires.py`` failing on run 42's final DEF (30 nets rerouted) and passing on run 45's edit-stage database (none rerouted); run 45's route log (0 violations)
   * - E18
     - The decimator truncated each product to 27 bits, sized on ``|h| <= 2^15`` and ``|I|, |Q| <= 2^11``, but (-2^15) x (-2^11) = +2^26 needs 28 bits, so it wrapped to -2^26. With ``COEF[2] = COEF[3] = 0x8000`` and ``adc_data`` held at 0x800800, every ring word read 0x8000_8000 where the specification gives 0x7FFF_7FFF, and an envelope trigger could fire or miss on it. It is the only multiplier, and the partial and full sums hold their worst cases (2^28 - 4,096 and 14 products of 2^26).
     - high
     - ``PRODUCT_WIDTH`` = 28 in ``channel_decimator``. The partition needs a new layout and sign-off.
     - ``+test=reload,full_scale`` failing at both levels with 27-bit products (first coded word 0x83FF_FC1F_FFC0_0000 against the model's 0x7FFF_F7FF_FF00_0000) and passing with 28; partition sign-off of run 46 passing but for the record check
   * - E19
     - After an acknowledge, only ``!bridge_acknowledge`` held the bridge's ``start`` low. An ``smp_rst_n`` assertion that reached ``bridge_acknowledge`` before the request and ``hclk_ready`` synchronizers raised ``start``, and the answer registers, which have no reset, loaded again while hclk took them: a read ended OKAY with 0 and a refused write ended OKAY. A partial clear of ``partition_wait`` from 3 could also give the code 1 that loads a partition's answer and sets the acknowledge.
     - high
     - In release 1.2's RTL patch the answer loads from ``request_open``, which resets low, and ``partition_wait`` counts 01, 10, 11. The other registers that load from ``start`` are cleared by the same reset. The opposite skew, with the reset reaching the register that is read before ``bridge_acknowledge`` in the cycle in which the request arrives, is not modelled.
     - ``checks/bridge_reset_skew.sh`` (``make check-bridge-reset``, in ``make signoff`` and CI) passing on the patched RTL, and failing on release 1.1's RTL with the reported read and write (``make check-bridge-reset-bad``); ECO cone script on the synthesized netlists listing 37 changed and 35 new registers
   * - E20
     - Three qualified crossing reasons said that the bridge's holding registers, its answer and the queue entries load before the request, the acknowledge and the queue count, where the RTL loads them at the same edge. The pointer bounds' comment and the integration notes gave the queue count's order the wrong way round.
     - low
     - Each reason states the same-edge load, the synchronizer latency after it and the 10 ns bound. The 5 ns pointer bounds are derived from the count's 20 ns lead over the write pointer and the 12.5 ns ``rd_clk`` period.
     - Sign-off's crossing check reads the reasons; not yet run on a top of the head
   * - E21
     - The final parasitics of both levels and the hold ECO's took resistance and capacitance 11% up and down, where sign-off's extraction scales capacitance alone by 12%. They feed the partition's views, the hand-off, the flat timing and hold-report checks.
     - medium
     - Capacitance 12% up and down and resistance as extracted in ``finish.tcl`` and ``eco.tcl``. The wire estimates keep 11% on both and say that they are estimates.
     - Partition sign-off of run 46 (views written with the new scaling); the top was not built
   * - E22
     - On the partition's new views, release 1.1's top flow placed 3.1% longer than run 34 (legalized HPWL 1,684,448 um), and its global route detoured three ``clktap_above`` tree nets in the strip above the partitions to guides of about 4,100 um against 340 to 446 um. Hold at the global route fell to -5.32 ns at 184 endpoints and setup to -6.05 ns, as in run 32. Views extracted at the old scaling placed longer still (1,700,743 um).
     - high
     - The top's global-route stage also routes every clock net alone on the empty grid, in an OpenROAD session of its own, and a clock net whose route among the signals is longer than 1.25 times its route alone plus 20 um takes the route alone (commits 9c162a9 and 0075cd0). The edges that these routes leave over capacity are cleared by the detailed router, so the stage's last incremental global route and those of the top's timing passes allow congestion (commit ff38964). The top's flow is therefore no longer release 1.1's from the global-route stage on.
     - On run 47's tree-stage database (commit 0075cd0) 10 of 706 clock nets take their route alone, the three ``clktap_above`` nets at 338 to 461 um; hold before repair has 2 violating endpoints (184 at -5.32 ns), the stage ends at setup +0.705 ns with 229 hold buffers (705), and the detailed route ends with 0 violations (run record 47). Run 49: hold +0.0597 ns and setup +0.187 ns at the top's sign-off; the top fails sign-off on one register's clock slew, whose cause is in the tree stage, not in the clock routes taken alone.
   * - E23
     - ``repair_design`` counts antenna diodes as fanout, and the tree's straggler leaves count them as registers. In the top's timing passes of the development build of run record 47 they left five buffers driving only diodes (``fanout10679``, ``fanout10681`` and ``clkbuf_straggler_17`` to ``19``), and the ECO's edit stage stopped on the first of them.
     - medium
     - After each ``repair_design`` of the top's passes, a buffer that drives only diodes is removed and its diodes go back to the net that feeds it (commit 93d751c). The shared scripts, which the partition also runs, are unchanged.
     - The sweep removes the five buffers on the development build's shift-pass database and finds none in a second call. In run 49 the first pass removed three straggler buffers, and the ECO's edit stage passed.
   * - E24
     - The tree stage joins each ring macro's clock to a copy of the nearest leaf buffer, and took any tree buffer that drives no other tree buffer for a leaf. In run 49 the partition's second ring macro took a buffer that drives four clock gates, a stage before the registers behind them, and its ``A_CLK`` came 0.72 ns before the mean of the registers at slow: 0.878 ns of skew inside the partition against 0.6 ns, and 1.078 ns across the domain against 0.8 ns. The partition's sign-off has no skew limit; the project's clock check found it.
     - medium
     - A macro joins only a leaf whose loads are registers: a buffer that drives clock gates, clock inverters or a macro is passed over (commit 801e1be). The rule is in the shared script, so the top's packet buffer macros follow it too.
     - The partition's tree stage rerun on run 49's placement attaches the macro to ``clkbuf_leaf_52_smp_clk_regs``, 182.9 um away, and gives 0.370 ns of skew at slow (0.878 ns before). Run 51: 0.384 ns in each partition and 0.736 ns across the domain at slow, and ``checks/clock_tree.py`` passes (passing, run record 48).
   * - E25
     - The top's tree builder hung ``u_event_coder.tag_valid[1]`` on a leaf with three registers about a millimetre away, and leaf placement, which moves a leaf buffer to its registers' centroid, left the buffer 970 um from it. The straggler check looks only at nets between tree levels. Routed, the register's clock pin saw 193.33 ps at typical against sign-off's 150 ps (run 49). Two more registers of run 49's top stood 540 and 940 um from their leaf's others.
     - high
     - Before leaf placement, a register more than 300 um from the median of its leaf's registers moves to the leaf of the same clock root whose registers lie nearest to it and whose net has room under the fanout limit of 8, or to a copy of its leaf buffer beside it where no such leaf lies within 300 um (commit 801e1be, top only).
     - The top's tree stage rerun on run 49's placement moves six registers to nearer leaves and one to a copy of its leaf buffer; on placement estimates at slow the register clock-pin slew of ``tag_valid[1]`` falls from 0.340 to 0.074 ns and the worst of the top's register clock pins is 0.114 ns (0.340 ns before). Run 51, on its own placement: two registers moved to nearer leaves and none to a copy; the top's worst register clock pin is 82.4 ps at typical, and the top's sign-off passes on that layout (passing, run record 48).
