Run 46: the decimator and bridge mends, and the top's clock detours on the new partition
=========================================================================================

The head carries four changes that need a new layout: the decimator's products are 28 bits wide, release 1.2's RTL patch loads the bridge's answer and acknowledge only from terms that an ``smp_rst_n`` assertion cannot raise, the crossing reasons state the order that the RTL has, and the final and hold-ECO parasitics are scaled as sign-off extracts them. The partition, whose RTL changed, needs a new layout and sign-off, and the top is release 1.1's flow followed by the ECO, so it is rebuilt on the partition's new views. Run 46 built the partition and signed it off, and stopped at the top's detailed route.

The mends
---------

- Decimator. ``channel_decimator`` truncated each product to 27 bits, so ``h = -32768`` times a sample of -2048 (+2^26) wrapped to -2^26. With ``COEF[2] = COEF[3] = 0x8000``, every other coefficient 0 and ``adc_data`` held at 0x800800, every ring word read 0x8000_8000 where the specification (Weever-DDC interface, section Polyphase decimator) gives 0x7FFF_7FFF. ``PRODUCT_WIDTH`` is now 28. It is the only multiplier in the design. A group of four products reaches at most 2^28 - 4,096, because the mixer alternates the sign of the samples that meet the group, so the 29-bit partial sums hold, and 14 products stay within 31 bits.
- Bridge. After an acknowledge, ``request``, ``bridge_acknowledge`` and ``hclk_ready`` are high until hclk takes the answer, and only ``!bridge_acknowledge`` held ``start`` low. A reset that reached ``bridge_acknowledge`` 0.3 ns before the two synchronizers raised ``start`` at the next edge, and ``bridge_rdata`` and ``bridge_error``, which have no reset, loaded ``read_value`` and ``refused`` again while hclk took them. The answer now loads from ``request_open``, which resets low, and ``partition_wait`` counts 01, 10, 11, a code that a partial clear never produces, for the partition read's answer and acknowledge. The ECO's cone script, run on the two synthesized netlists, finds 37 changed and 35 new registers, as ``eco/registers.txt`` lists.
- Crossing reasons. The bridge's holding registers load at the hclk edge at which the request rises, its answer at the smp_clk edge at which the acknowledge rises, and the queue entries at the edge at which the queue's Gray count moves. Each reason in the two top configurations now says so and gives the synchronizer latency and the 10 ns bound that it relies on. The comment on the 5 ns pointer bounds and the integration notes now give the true order: the count leads the write pointer by two smp_clk cycles (20 ns), which must stay above one ``rd_clk`` period (12.5 ns) at the synchronizers, and the 5 ns bounds keep at least 15 ns.
- Parasitics. ``finish.tcl`` and the hold ECO took resistance and capacitance 11% up and down. They now take capacitance alone 12% up and down and resistance as extracted, as sign-off's own extraction and the top's ECO do. The wire estimates of the placement and tree stages keep 11% on both, and their comment now says that they are estimates.

Tests
-----

- ``checks/bridge_reset_skew.sh`` simulates the whole top in Icarus with the two synchronizers cleared 0.3 ns after the rest of the reset. It sweeps ``smp_rst_n`` over eleven ``smp_clk`` edges around the acknowledge at three offsets and two hclk phases. On the patched RTL every read ends OKAY with the value before the reset or with the two-cycle ERROR, and every refused write ends with the two-cycle ERROR. On release 1.1's RTL the reported case fails (``make check-bridge-reset-bad``)::

    FAIL bridge_reset_skew acknowledged_read: OKAY with 00000000 at smp_rst_n 0.1 ns before smp_clk edge 2 from the acknowledge, hclk 2.5 ns after smp_clk, expected OKAY with 00000001
    FAIL bridge_reset_skew acknowledged_write: OKAY at smp_rst_n 0.1 ns before smp_clk edge 2 from the acknowledge, hclk 2.5 ns after smp_clk, expected ERROR

- ``+test=reload,full_scale`` in release 1.2's bench, which the partition's configuration now runs as well as the top's, holds every ADC pair at 0x800800 and codes two events: channel 0 with ``COEF[2] = COEF[3] = 0x8000``, then -32768 on the other tap pairs that meet -2048, one pair a channel. Every coded word is checked against the bodies that the patched model writes in ``make eco-src``. With 27-bit products both levels fail it::

    fail run/test=reload,full_scale: BENCH FAIL 317246.5 ns full_scale: word 2 of event 2 is 83fffc1fffc00000 last 0, expected 7ffff7ffff000000 last 0

  With the mend the partition's bench passes 15 of 15 runs and the top's 18 of 18, and the partition's mutants and coverage on the patched bench give 29 of 30, 19 of 20 control, and 100% of lines and branches. These were ``--only lock,design,bench`` runs in a clone outside the project's folder, so the lock was not compared, and the gate-level runs of the new test were not made.

Run 46
------

``make signoff PNR_THREADS=8`` in a clone of commit 2c12bec (the decimator and parasitics changes), from 19:37 UTC on 2026-12-29. Its patched copy of the top's RTL was made at the start, before the bridge mend was committed, so the top that it would have built carries release 1.2's patch without the mend. It was stopped at 21:50, in the top's detailed route.

The partition came out with setup +0.166 ns (slow, func) and hold +0.103 ns (fast, shift), 11.70 mW at the workload, 21,014 placed cells, 0 router and DRC violations, and its 28 other checks passing. It failed only the record check, on a count that the wider products move::

    fail excepted_endpoints: 2737, recorded as 2721 (within 0.02)
    SIGNOFF FAIL ddc_channel (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The clone sat outside the project's folder, so the lock check had nothing to compare. Its bench was the locked one, before the decimator test was added.

The top is release 1.1's flow on the partition's new views. Against run 34 it placed 3.1% longer, as run 32 did, and its global route detoured three nets of the ``clktap_above`` tree in the strip above the partitions:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 34
     - Run 46
   * - First placement repair
     - 2,822 buffers in 554 nets (run 33's)
     - 2,816 in 554
   * - Legalized HPWL
     - 1,633,633 um
     - 1,684,448 um
   * - Extra global routing rounds
     - 43
     - 20
   * - Worst hold at the global route, before repair
     - not recorded
     - -5.320 ns, 184 endpoints
   * - Worst setup at slow, end of the global-route stage
     - not recorded
     - -6.050 ns

The three nets, from a session that repeated the stage's global route on the tree stage's database, with the summed length of their route guides against their pins' bounding box (half perimeter):

.. list-table::
   :header-rows: 1

   * - Net
     - Guides
     - Half perimeter
   * - ``clknet_1_0_0_clktap_above_clock``
     - 4,096 um
     - 340 um
   * - ``clknet_3_2_0_clktap_above_clock``
     - 4,348 um
     - 446 um
   * - ``clknet_3_5_0_clktap_above_clock``
     - 4,060 um
     - 444 um

The first joins two buffers 340 um apart in the strip (y = 1,349 um) and is routed down to y = 468 um at x = 1,872 um, across to x = 2,808 um and back up. At slow, ``u_event_sequencer.ring_rd_addr[0]`` behind it sees its clock at 9.10 ns, 6.3 ns after the register that feeds it, so hold fails by 5.32 ns there, and setup fails at the registers that it feeds. The stage's hold repair stopped with hold at -3.259 ns, and the stage ended, after its incremental global route, with hold at +0.053 ns (fast), setup at -6.050 ns (slow) and 705 hold buffers in the top (3.68% of its cell area). The run was stopped in the detailed route.

We checked whether the new extraction scaling of the partition's views moved the placement. The partition of run 46 was extracted again with resistance and capacitance 11% up and down, its views written from that, and the top built from them through the tree stage (a trial clone with ``finish.tcl`` changed and not committed). The first placement repair was again 2,816 buffers in 554 nets, and the placement came out longer still, 1,700,743 um. The scaling is therefore not the cause. The top's placement moves by several percent with small changes of the partition's timing, and at 1,684,448 um and over the strip above the partitions no longer holds the ``clktap_above`` tree.

Not run or not checked
----------------------

- The clock-gating equivalence check (``checks/gating_equivalence.sh``) compares the partition's gated modules with release 1.0's copies. With the wider products its decimator proof failed in CI on commit d21bae7 (``assert (word_new == word_old) fails at step 18``), because the release 1.0 copy kept 27-bit products. That copy now has the same 28-bit products, and the six proofs pass again (decimator: k-induction at 64 steps).
- The top was not built, so neither the top's sign-off, the ECO on the patched RTL, the project checks on the layout, ``--release`` nor the hand-off was run. No clean run of the head has been made. The frozen check's exception list in ``signoff/weever_ddc_eco.toml`` is release 1.2's. The ECO's new cones remove other gates, so the list must be written again from the edit stage of the next build (``flow/weever_ddc_eco/frozen.py``).
- The partition's record figures were not renewed. Its sign-off here ran the locked bench and compared no lock.
- We did not find why the top placed longer. Its sources and scripts are release 1.1's, so the partition's views are what changed under it. Run 34 was built on another machine, and the tools of run 34 were not checked against these.
- In a trial, reconnecting one pin of each detoured net inside an incremental global route with ``-allow_congestion`` left their routes as they were. The trial script is not in the repository.
- The bridge check models only the skew of the report, with the reset reaching the synchronizers late. The opposite skew, in which the reset reaches the register that is read before ``bridge_acknowledge``, in the cycle in which the request first arrives, can end a read OKAY with the cleared value if an hclk edge catches an acknowledge pulse shorter than the skew. It is not modelled.
