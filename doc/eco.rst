Weever-DDC release 1.2 ECO
==========================

Release 1.2 adds ``PPS_PERIOD``, ``STATUS`` bit 3 and the new ``ID`` value of Weever-DDC interface (section Release 1.2 addition) to the top as a functional ECO on release 1.1's routed database. The partition is not touched. Its database, abstract and views stay release 1.1's, and the top reads them as before. The committed RTL, testbench, vectors and the scripts that build release 1.1 stay as they are, so ``make`` still rebuilds release 1.1 first. Release 1.2's RTL, testbench, model and vector changes are patches in ``eco/``, which ``make eco-src`` applies to a copy under ``build/eco/src``.

Patch
-----

The RTL patch adds to ``time_stamp`` the 32-bit ``pps_period`` register, ``period_valid`` and ``edge_seen`` (which marks the first counted edge after reset), all cleared by the synchronized ``smp_rst_n`` and loaded only in a cycle with ``pps_edge`` high and no ``SECONDS`` write. ``register_bank`` reads ``pps_period`` at word 0x00D and ``period_valid`` as ``STATUS`` bit 3, and ``ahb_slave`` returns 0x5744_4302 for ``ID``. No clock gate is added: the period register loads once a second, and a gate would add a branch to a balanced tree for 34 clock pins.

In ``register_bank`` the bridge's answer (``bridge_rdata``, ``bridge_error``) loads only from ``request_open``, a flop that resets low and marks a request not yet started, in place of ``!bridge_acknowledge``, and ``partition_wait`` counts 01, 10, 11 so that the code that loads a partition's answer and raises the acknowledge cannot appear when a reset clears some of its bits first. An ``smp_rst_n`` assertion that reaches ``bridge_acknowledge`` before the request and ``hclk_ready`` synchronizers therefore cannot reload the answer that the hclk side is taking. ``checks/bridge_reset_skew.sh`` gives the reset that skew.

The ECO stage derives the gate-level patch from the patched RTL, synthesized with release 1.1's settings (``flow/weever_ddc_eco.mk``), in ``flow/weever_ddc_eco/cones.py``:

- Release 1.1's synthesized netlist and the new one are compared in one miter, with register outputs, ports and macro outputs as shared inputs matched by name. Every register and clock-gate input, macro input and output port is one output of the miter. ABC's SAT sweep reduces to zero every output where the two netlists agree, and each output that is left is solved alone with no conflict limit. A register whose data input is proved different is a changed register, and registers of the new netlist alone are new. Any other proved difference, or an output that is neither proved equal nor different, stops the stage.
- The changed and new registers must be exactly those listed in ``eco/registers.txt``: 37 changed (``u_ahb_slave.hrdata[1:0]`` for ``ID``, ``u_register_bank.bridge_rdata[31:0]`` for the read multiplexer and the answer's load, and ``bridge_error``, ``bridge_acknowledge`` and ``partition_wait[1]`` for the loads that an ``smp_rst_n`` assertion must not raise) and 35 new (``pps_period[31:0]``, ``period_valid``, ``edge_seen`` and ``u_register_bank.request_open``).
- The fan-in cones of those 68 registers in the new netlist run back to register outputs, ports and macro outputs, 1,049 gates without the synthesis buffers, which the floorplan stage of the flow removes as well. Where a net inside the cones has a net of the routed database with the same function, or its complement, the database's net is used, behind a new inverter for a complement. Candidates share a random-simulation signature over the same inputs and each is proved by ABC before it is used. 558 of the 1,049 nets are found so, and 449 gates are copied.
- The data pins of the 37 changed registers move to their new cones. The gates that are then left driving nothing are swept back through their inputs until no more go, with the diodes on their nets, and the stage stops if any cell is left driving nothing.

Placement, clock, reset and scan
--------------------------------

Fill is taken out and every release 1.1 cell is locked. Each new cell starts at the mean position of the pins that it drives, in rounds back from the registers through the cones, so that the gates stand beside their loads (a new flop also counts its data input, since its loads are spread over the read multiplexer). A start point over a macro or a partition, or within 20 um of one, goes to the nearest side of that area, and the new cells are then legalised into the free sites near them. The stage reports how far legalisation moved the new cells, and stops if a release 1.1 cell moves. Fill comes back with the same names where nothing changed.

- The new registers are ``sg13g2_sdfrbpq_1`` scan flops like every other top register.
- Each new flop's reset comes from the nearest release 1.1 register on the same reset tree as the register that synthesis gave it (the counter bit of its index for a period bit), so that it is released with the rest of the smp_clk domain and ``scan_mode`` bypasses its synchronizer as for the others.
- Each new flop hangs on the nearest leaf of the left leg's smp_clk tree (``clknet_leaf_*_clktap_leg_clock``) that has fewer than eight sinks, the SDC's fanout limit.
- Each new flop joins the top smp_clk chain whose flop is nearest to it. The flops of a chain go in as one stretch, in nearest-neighbour order, ahead of that chain's flop nearest to their middle, and each takes the scan enable net of its nearest flop of the chain.

Repair and routing
------------------

The stage opens an incremental global route before the edit. Repair on placement estimates runs on the changed nets only, every other signal net held. A release 1.1 cell that it resizes keeps the new size only where that fits in its place, and goes back to its own size otherwise. The changed nets then lose their wires and are routed again, with up to three antenna rounds. The incremental global route that ends each edit runs with ``-allow_congestion``: without it, it cleared the changed nets' overflow by taking the wires off untouched nets, release 1.1's clock trunk among them, which the detailed route then laid on lower layers (run record 42). Left alone, the detailed route moved 30 release 1.1 clock nets by a few um each where it cleared violations beside the new wires, and ``checks/eco_clock_wires.py`` failed (run record 42). From commit 0d9d0cc on, the clock nets that still have release 1.1's wires are held. Before each detailed route their wires get FIXED paths, which the router does not rip up, and after the route they get ROUTED paths again, code for code. Every legalisation keeps cells clear of the held Metal2 wires, since a Metal1 pin under one cannot be reached. A held wire that the global router's antenna repair or incremental route takes off is put back from a copy. Run 45 built the edit stage this way with no violation left and none of those clock nets rerouted (run record 45). No full build has been made yet.

Three passes on extracted wires follow, func, shift and func again, as in release 1.1's hold ECO. From release 1.2.1 on they judge every endpoint of the top: each register's data, scan and enable pins and every input of a macro or partition (11,140 pins), at the slow, typical and fast corners, on parasitics extracted as sign-off extracts them (the kit's rules at nominal, capacitance 12% up at slow and down at fast, resistance as extracted), and every path end, the output ports included, through each corner's worst slack. A touched net within 15% of its slew limit gets a stronger driver; an endpoint within 0.05 ns of a hold miss, with 1.5 ns of setup to spare, gets a delay cell at its pin, placed in the free sites beside it with every existing cell locked; and an endpoint that misses setup is repaired on the touched nets alone. After its changes are routed a pass extracts and judges every endpoint again, and mends in a further round what is still short, up to three rounds; a miss after the third stops the stage, as does a hold miss with no setup to spare. A closing check (``flow/weever_ddc_eco/check.tcl``) then times the last pass's database in func and in shift at all three corners, and stops the build on any endpoint short of setup or hold. ``make check-eco-timing-bad`` shows it stopping on constraints that the design does not meet.

Release 1.2's passes judged only the endpoints on nets that the ECO changed, on parasitics with resistance and capacitance 11% up and down, which read hold at fast up to 0.016 ns better than sign-off. A rebuild of release 1.2 missed hold at sign-off on two endpoints that the passes never judged (run record 37). Its edit stage also swept cells and nets in an order taken from their memory addresses, so two builds from the same start parted; it now sweeps them in name order, and two builds from one start give the same database at every step.

The top's sign-off configuration for release 1.2 (``signoff/weever_ddc_eco.toml``) includes release 1.1's limits and adds a ``[frozen]`` table on release 1.1's final database that keeps ports, pins, pin order, outline, placement and clock tree. Its exceptions, the removed cells and the new flops, are written by ``flow/weever_ddc_eco/frozen.py`` from the edit stage's lists.

Size
----

The trials on run 34's database added 672 to 700 cells: the 34 flops and 449 gates of the patch, about 170 repair buffers on placement estimates, and the strong drivers, delay cells and diodes of the passes on extracted wires. The plan's estimate is therefore about 700 cells added and none moved, and the sign-off configuration allows at most 1,400 cells added (twice the estimate) and no cell moved. Run 36 added 685 cells, removed 316, resized 13 in place, moved none and rerouted 1,902 nets (its run record has the stage's own figures). Runs 38 and 39, from commit a4ae96a, added 698 cells, removed 316, resized 13, moved none and rerouted 2,046 nets (run record 38). Run 42, from commit abd19cb, added 685 cells, removed 316, resized 13, moved none and rerouted 1,853 nets (run record 42).
