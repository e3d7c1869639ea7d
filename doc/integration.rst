Weever-DDC integration notes
============================

Weever-DDC is delivered as one hard block, ``weever_ddc``, in the IHP SG13G2 PDK. Its outline is an L, 4,807.60 x 1,400.32 um less a notch of 3,957.60 x 430.92 um at the lower right, which the ADC fills. The block contains four placements of the hardened channel partition ``ddc_channel`` (``u_chan0`` to ``u_chan3``, left to right, unrotated) in a row above the notch, and the top's own logic with the two packet buffer SRAMs in the left leg. It has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal.

Ports, registers and reset behaviour are specified in Weever-DDC interface, and sizes, clocking and budgets are derived in Weever-DDC plan. Coordinates are in um from the lower-left corner of the block.

These notes describe release 1.2, of run 36. The head's layout (run 51, run record 48) differs at both levels: a new partition with 28-bit decimator products and its ring macros on register leaves, and a top whose global-route stage routes some clock nets alone and whose tree stage moves far registers to near leaves. It passes sign-off at both levels and every project check, but is not yet a release; the section The head's layout at the end gives its figures that moved. Release 1.2 is a functional ECO on release 1.1's routed top (Weever-DDC release 1.2 ECO). It adds the ``PPS_PERIOD`` register at 0x034, ``STATUS`` bit 3 and the ``ID`` value 0x5744_4302 (Weever-DDC interface, section Release 1.2 addition). Ports, pins and their shapes, outline, power grid, constraints and the partition are release 1.1's, and the partition's views are unchanged. The top gains 34 smp_clk flops, which hang on existing leaves of the left leg's tree and lengthen scan chains 8 and 9 (see Scan), and its cells, wires and timing moved by the amounts listed in the release notes, section Release 1.2. The section Release 1.2 at the end gives run 36's figures for the top wherever they moved. Elsewhere the figures below are release 1.1's, of run 34, as named.

Release 1.1 lowers the power at the workload. Against release 1.0 it builds the clock trees of both levels from smaller buffers without dummy loads, gates seven more register groups in the partition, places and sizes the scan-only delay lines in the top's tree stage, and states each pin's antenna areas in the partition's abstract and in both levels' hand-off LEFs. Ports, pins, constraints, outlines and power grid are unchanged.

Every figure names its run. Four runs are quoted:

- Run 34 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 15f7bd2) is the run of release 1.1. Both levels passed sign-off and every project check, and the figures of the top and the whole block below are from it unless another run is named.
- Run 33 (the same command on commit 7c0283c) built a partition whose final netlist and DEF are byte for byte those of run 34, so the partition's figures named run 33 hold for release 1.1. Its top differs from run 34's from the tree stage on, in the cell of two macro clock copies.
- Run 29 (the same command on commit eaa7128) is the run of release 1.0, which passed sign-off at both levels and every project check. It gives the figures for comparison and the few that runs 33 and 34 have not measured again, each named.
- Run 22 (commit 374b871) has the floorplan, pins and power grid of runs 29, 33 and 34, and the figures of these that name no run come from it. Its top differed in its trees and scan-only delays, and the figures taken from it do not depend on them.

Pins
----

Every signal pin sits at the outline, on the edge that faces its partner on the chip. Pins on Metal2 are 0.30 um wide and 1.00 um deep, pins on Metal3 1.00 um deep and 0.30 um high. The positions come from the top's pin script and were read back from run 22's final database.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - Count
     - Span
   * - ADC
     - ``adc0_data[23:0]`` to ``adc3_data[23:0]``
     - upper edge of the notch, each group under its partition
     - Metal2
     - 96
     - x 1,299.69 to 1,322.07, 2,282.73 to 2,305.11, 3,265.77 to 3,288.15, 4,248.81 to 4,271.19
   * - Sample clock
     - ``smp_clk``
     - upper edge of the notch, at its middle
     - Metal2
     - 1
     - x 2,828.64
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
     - left
     - Metal3
     - 88
     - y 150.00 to 515.40, 4.20 pitch, ``hclk`` lowest
   * - Readout
     - ``rd_clk``, ``rd_rst_n``, ``rd_ready``, ``rd_valid``, ``rd_last``, ``rd_data[63:0]``
     - top, over the packet buffer
     - Metal2
     - 69
     - x 349.92 to 611.04, 3.84 pitch, ``rd_clk`` leftmost
   * - Trigger, time, reset and test
     - ``trig_out``, ``pps``, ``smp_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - bottom of the left leg
     - Metal2
     - 30
     - x 300.00 to 411.36, 3.84 pitch, ``trig_out`` leftmost
   * - Supply
     - ``VDD``, ``VSS``
     - across the whole L
     - TopMetal2
     - 29 and 28 straps
     - see Power

The 97 pins on the notch stand on its edge, at y 430.92 to 431.92. Layouts up to run 14 had them 1.58 um inside the outline.

Inside the block, each partition has 33 pins on its bottom edge (ADC, clock, reset, trigger and scan) and 86 on its top edge between its ring macros (``cfg_*`` and ``ring_*``), all on Metal2, with none on the side edges. Its supply pins are 19 TopMetal1 straps per net. The pin and strap positions of run 33's partition abstract are those of run 29's. The chip never connects to these, but the partition's abstract is part of the hand-off.

Keep-outs and routing over the block
------------------------------------

The block uses every routing layer of the kit over its whole outline, so the chip can route nothing over it. Top signals and clocks run on Metal2 to TopMetal1, the partitions use Metal1 to Metal5 with supply pins on TopMetal1, and TopMetal2 carries the block's supply straps. The chip must route around the L and reach each pin from outside the outline on the pin's layer. The notch carries no shape of the block on any layer and is free for the ADC and its wiring.

Inside the block:

- The partitions' abstracts obstruct Metal1 to TopMetal1 over the partition (all but about 4.7 um at each side edge in run 33), so no top signal crosses a partition. Top signals reach the left leg through the 58.42 um strip above the partitions and the 41.58 um strip below them.
- The three channels between partitions are 39.84 um wide (run 29) and are placement blockages, so they hold no cells. The trunk of the top's clock tap above the partitions crosses one of them on free tracks. The 39.92 um channel between the leg and ``u_chan0`` has no blockage, because it joins the two strips to the leg.
- Each packet buffer macro has a hard placement blockage 20 um around it, and rows stop 5 um from every macro. Rows shorter than 30 um are removed.
- The notch's inner corner has a hard placement blockage 95 x 60 um (x 790 to 885 um, 25 um below and 35 um above the level of the notch's upper edge). Every route between the lower leg and the strip below the partitions turns this corner, and with cells there the top's ECO routing did not converge (run 19).
- In each partition the ring macros keep a 20 um halo free of rows, on the sides that face the logic.
- The notch is a placement blockage and an obstruction on every layer in the top's database, which keeps the top's own tools out of it.

Power
-----

The supply enters the block on TopMetal2. Each level has its own grid, and the top's TopMetal2 straps drop onto the partitions' TopMetal1 supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - ``weever_ddc``
     - TopMetal2
     - horizontal
     - 5.0
     - 50.0 per net, VSS and VDD 5.0 apart
     - supply pins, over the whole L and the partitions
   * - ``weever_ddc``
     - TopMetal1
     - vertical
     - 2.2
     - 75.6 per net
     - core grid of the top, not over the partitions
   * - ``weever_ddc``
     - Metal5
     - horizontal
     - 2.0
     - 20.0
     - over the packet buffer macros, joining their Metal4 supplies
   * - ``weever_ddc``
     - Metal1
     - horizontal
     - 0.44
     - every row (3.78)
     - cell rails
   * - ``ddc_channel``
     - TopMetal1
     - vertical
     - 4.0
     - 50.0 per net
     - supply pins of the partition
   * - ``ddc_channel``
     - Metal5
     - horizontal
     - 2.0
     - 20.0
     - over the ring macros, joining their Metal4 supplies
   * - ``ddc_channel``
     - Metal1
     - horizontal
     - 0.44
     - every row (3.78)
     - cell rails

The SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block. There is no other supply.

Where the chip connects
~~~~~~~~~~~~~~~~~~~~~~~

The TopMetal2 straps are the block's supply pins. The lower edges of the VSS straps lie at y 15.06 + 50k and those of the VDD straps at y 25.06 + 50k, and each strap is 5.0 um wide.

- The 19 VDD and 19 VSS straps from y 465 up run from x 4.80 to 4,802.40, across the leg, the strips and all four partitions.
- The 9 VSS and 9 VDD straps below y 431 lie in the leg only, from x 4.80 to 848.00.
- One more VDD strap runs in the strip below the partitions, from x 849.70 to 4,783.10.

TopMetal2 is the kit's top metal, so the chip can only join the straps in that layer, at their ends. The long straps must be fed at both ends (left edge and right edge), and the strip strap at its left end. A chip wire that widens a strap past 5 um must keep 5 um from the next strap where they run side by side for more than 50 um (the kit's TM2.bR). The straps of opposite nets are exactly 5.0 um apart, so any widening goes on the side away from the other net.

IR drop
~~~~~~~

The requirements allow 3% static drop per rail for the block. Because the drops of the two levels add, each level has 1.5% (18 mV), and each level's sign-off configuration holds that limit. Sign-off measured, at the typical corner with the workload activity:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst static drop
     - Run
   * - ``ddc_channel``
     - 1.5%
     - 0.040% (0.48 mV) on VSS and 0.032% on VDD, from its TopMetal1 pins
     - 33
   * - ``weever_ddc``
     - 1.5%
     - 0.133% (1.59 mV) on VSS and 0.105% on VDD, from its TopMetal2 straps
     - 33

Both figures hold every strap of the level's supply pins at the supply voltage along its whole length. The drop along the TopMetal2 straps themselves is therefore not in them. With the partitions' current spread evenly over the straps that cross them, a hand estimate from run 14's currents, which are within 2% of run 22's, gives about 5 mV (0.4%) at the middle of a strap fed at both ends, and about 21 mV (1.7%) for one fed at its left end only. This is an estimate, not a sign-off figure, and it is the reason for feeding both ends. Run 33's partition draws 15% less than run 29's, so the estimate stands for release 1.1 as an upper bound. The chip's own drop to the strap ends comes on top.

Power figures
~~~~~~~~~~~~~

Sign-off computes power at the typical corner with the activity of the sustained workload run of the testbench. The top's figure counts each partition with the power of the partition's own run, so each run's whole block holds four partitions of that run.

.. list-table::
   :header-rows: 1

   * - Part
     - Run 29 (mW)
     - Run 34 (mW)
   * - Each partition
     - 13.70
     - 11.60
   * - Partition clock tree buffers and dummy loads
     - 3.19
     - 1.54
   * - Partition flops
     - 5.73
     - 5.28
   * - Packet buffer macros, both
     - 0.74
     - 0.74
   * - Top's own cells
     - 21.88
     - 17.37
   * - Top's clock network
     - 11.61
     - 7.04
   * - Whole block
     - 77.40
     - 64.51

The top's clock network is part of its own cells. Release 1.1's sign-off holds the whole block to at most 69.6 mW and each partition to at most 12.3 mW, and run 34 meets both. Its whole block draws about 53.8 mA per rail at 1.20 V (64.5 mA in run 29). The top's saving is in its clock network, at which the smaller trees were aimed.

Clocks
------

Every clock enters as an ideal edge at its pin. The SDCs set no source latency and no clock transition, and each pin is driven by an ``sg13g2_buf_4`` like every other input. Each tree is built inside the block from its pin, behind a scan clock mux (``sg13g2_mux2_2``) at its root.

In release 1.1 both levels' trees are built from smaller buffers and without dummy loads, because the trees were the largest consumer of release 1.0 after the flops:

- The partition's leaves are ``sg13g2_buf_2`` and its levels ``sg13g2_buf_4``. It has 28 clock gates, seven more than in release 1.0.
- The top's leaves are ``sg13g2_buf_4``, and its levels ``sg13g2_buf_8`` under an ``sg13g2_buf_16`` root below each tap. Its trunks keep ``sg13g2_buf_16``.

Every clock path inside the block is held to 0.5 ns edges at every corner and in both modes, half the 1.0 ns of data paths, and the top's tree nets whose loads lie far from their driver get ``sg13g2_buf_16`` repeaters to meet it. The limit is derived in the section Clock-path transition of Weever-DDC plan.

Each packet buffer macro hangs on a copy of the nearest leaf of each of its two trees, placed at that leaf. A copy that stands over 150 um from the macro's pin is an ``sg13g2_buf_16``: in run 33, with the smaller leaves, an ``sg13g2_buf_4`` copy 455 um from the lower macro gave its ``B_CLK`` a 0.547 ns edge at slow, the only clock pin over the limit. In run 34 both far copies of the lower macro are ``sg13g2_buf_16``, and every clock path meets the limit: the worst edge is 0.390 ns at slow in shift, at the input of the ``rd_clk`` scan-only delay line, and 0.302 ns in func, on ``smp_clk`` (0.347 ns in run 29). The worst ``rd_clk`` edge is 0.295 ns and the worst ``hclk`` edge 0.249 ns. Sign-off's own slew check judges the macros' clock pins against their Liberty limit of 0.595 ns, so the project's clock check is the one that holds them to 0.5 ns. In run 33's partition, which is run 34's, the worst edge at a register clock pin is 93 ps at typical (77 ps in run 29).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Uncertainty, setup and hold
     - Mode
     - Relation
   * - ``smp_clk``
     - notch, x 2,828.64
     - 10 ns
     - 0.30 ns, 0.05 ns
     - func
     - asynchronous to ``hclk`` and ``rd_clk``
   * - ``hclk``
     - left edge, y 150.00
     - 20 ns
     - 0.60 ns, 0.05 ns
     - func
     - asynchronous to ``smp_clk`` and ``rd_clk``
   * - ``rd_clk``
     - top edge, x 349.92
     - 12.5 ns
     - 0.375 ns, 0.05 ns
     - func
     - asynchronous to ``smp_clk`` and ``hclk``
   * - ``scan_clk``
     - bottom edge, x 311.52
     - 40 ns
     - 1.20 ns, 0.05 ns
     - shift
     - drives every register through the muxes

The chip's jitter and its share of skew must fit in these uncertainties. Cells and nets are derated by 5% early and late.

Insertion
~~~~~~~~~

The table gives the clock arrival at the registers from the block's pin, read by the project's clock check on run 34's layout, flat across both levels with extracted parasitics. Skew is the spread over the named sinks.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Limit
   * - ``smp_clk``, top registers
     - 2.39 to 2.89
     - 1.54 to 1.85
     - 1.04 to 1.26
     - 3.0 ns
   * - ``smp_clk``, partition registers
     - 2.42 to 2.91
     - 1.52 to 1.82
     - 1.02 to 1.20
     - 5.0 ns
   * - ``smp_clk`` skew, worst partition
     - 0.353
     - 0.218
     - 0.134
     - 0.6 ns
   * - ``smp_clk`` skew, whole domain
     - 0.526
     - 0.330
     - 0.245
     - 0.8 ns
   * - ``hclk`` (skew)
     - 1.16 to 1.33 (0.177)
     - 0.72 to 0.83 (0.117)
     - 0.46 to 0.54 (0.081)
     - 2.7 ns (0.5 ns)
   * - ``rd_clk`` (skew)
     - 1.56 to 1.86 (0.304)
     - 0.96 to 1.16 (0.195)
     - 0.63 to 0.75 (0.122)
     - 2.7 ns (0.5 ns)
   * - ``scan_clk`` in shift, every register
     - 3.78 to 4.52
     - 2.36 to 2.88
     - 1.58 to 1.96
     - within 0.8 ns of the mean

Against run 29 the arrivals at slow are later. The domain's skew grew from 0.503 to 0.526 ns and the latest partition register moved from 2.82 to 2.91 ns, while the worst partition's skew fell from 0.414 to 0.353 ns. In run 33, with the same placement and tree stage but another route, the domain's skew was 0.580 ns.

Inside the partition, its own tree adds the clock-tree path figures of its Liberty views:

.. list-table::
   :header-rows: 1

   * - Partition tree, pin to registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - Run 29
     - 1.05 to 1.40
     - 0.66 to 0.89
     - 0.46 to 0.60
   * - Run 33
     - 0.98 to 1.57
     - 0.62 to 0.97
     - 0.40 to 0.64
   * - Run 33, mean arrival at the registers
     - 1.63
     - 0.99
     - 0.64

Run 33's smaller tree is later on average by 0.19 ns at slow (run 29's mean was 1.44 ns) and wider, with a register skew of 0.333 ns at slow against 0.312 ns. The top's tree pads its partition trunks to its own taps, so the partitions' registers land with the top's. In runs 33 and 34 its tree stage puts the four partition clock pins 1.285 to 1.310 ns after the ``smp_clk`` pin at slow and 0.572 to 0.606 ns at fast, read on the placed tree. Run 29's figures, read with OpenSTA on the routed database and parasitics as the mean of early and late arrival, were 1.14 to 1.32 ns and 0.49 to 0.56 ns.

The port budgets of AHB-Lite, the readout and ``trig_out`` count from the mean arrival at the block's own registers, not from the pin. The project's clock check read these means on run 34's layout as 2.530, 1.630 and 1.101 ns for ``smp_clk``, 1.224, 0.758 and 0.488 ns for ``hclk`` and 1.730, 1.077 and 0.698 ns for ``rd_clk`` at slow, typical and fast. The chip must clock its partner registers at that mean, or its tree must deliver the clock to the block's pin earlier by it. The block's timing views carry these insertions in their arcs. The ADC budget alone counts from the ``smp_clk`` pin (see ADC timing).

Scan clock muxes and scan-only delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_mode`` switches the three roots to ``scan_clk``. Because the ``hclk`` and ``rd_clk`` trees are much shallower than the sample tree, ``scan_clk`` reaches their muxes through scan-only delay lines, which have no effect in functional operation.

.. list-table::
   :header-rows: 1

   * - Path from the ``scan_clk`` pin
     - Cells
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - to the ``smp_clk`` mux, 2.5 mm across the block
     - buffered trunk
     - 1.51
     - 0.96
     - 0.65
   * - through ``u_hclk_scan_delay`` to the ``hclk`` mux
     - 2 x ``sg13g2_dlygate4sd1_1``, 1 x ``sg13g2_dlygate4sd2_1``, 3 x ``sg13g2_dlygate4sd3_1``
     - 2.71
     - 1.69
     - 1.14
   * - through ``u_rd_clk_scan_delay`` to the ``rd_clk`` mux
     - 3 x ``sg13g2_dlygate4sd3_1``
     - 2.39
     - 1.51
     - 1.02

These figures are the arrival at each mux's scan input, read with OpenSTA on run 29's database and parasitics as the mean of early and late arrival. In run 29 the ECO moved each line beside its mux (the ``hclk`` line at about (335, 355) um, the ``rd_clk`` line at about (850, 1055) um) and set the first ``rd_clk`` stage back to the longest delay cell.

In release 1.1 the top's tree stage does both. It places each line beside its mux, so that the buffer ahead of the line, not a delay cell, drives the long run, and sizes the lines once. The ``rd_clk`` line keeps the longest delay cell in all three stages, because beside its mux it no longer has the delay of that run, and the ``hclk`` line gets the cells of the table. The delay cells and their nets are ``dont_touch`` from the tree stage on, so no later repair and no ECO changes them. The lines therefore have run 29's cells. Their arrivals at the muxes have not been read on run 34's layout.

In run 34 the shift window holds with the registers 0.49 ns early and 0.25 ns late of the mean at slow (0.24 and 0.14 ns at fast), against 0.49 and 0.28 ns in run 29. The worst edge on the scan clock's path is 0.390 ns at slow, at the input of the first cell of the ``rd_clk`` line.

The muxes are plain cells and do not switch glitch-free. ``scan_mode`` must therefore change only while every reset is asserted or the clocks are stopped. The functional SDC defines no clock on ``scan_clk``, so the chip should hold it low in functional operation.

Port timing
-----------

Every input is characterized with an ``sg13g2_buf_4`` driver and every output with a 20 fF load. The chip must drive at least as strongly and load no more, or time the pins again with its own figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the block
   * - ``adc0_data`` to ``adc3_data``
     - func
     - valid 3.5 ns after the rising edge at the ``smp_clk`` pin, held 0.4 ns after the next
   * - ``trig_out``
     - func
     - output delay 4.5 ns, minimum 0
   * - AHB-Lite inputs, ``hresetn`` included
     - func
     - input delay 11 ns, minimum 1 ns
   * - AHB-Lite outputs
     - func
     - output delay 10 ns, minimum 1 ns
   * - ``rd_data``, ``rd_valid``, ``rd_last``
     - func
     - output delay 5.0 ns, minimum 0
   * - ``rd_ready``
     - func
     - input delay 5.6 ns, minimum 0
   * - ``scan_in``, ``scan_out``
     - func
     - 3 ns on the chain's own clock, minimum 1 ns in and 0 out
   * - every input but the clocks, ``smp_rst_n``, ``rd_rst_n``, ``pps`` and ``scan_mode``
     - shift
     - input delay 10 ns, minimum 1 ns
   * - every output
     - shift
     - output delay 10 ns, minimum 0

ADC timing
~~~~~~~~~~

The ADC launches its data from the clock that it drives into ``smp_clk``, so its budget counts from the edge at the block's pin. The chip's wiring between the ADC and the block must keep within the window above, counting the ADC's own launch and the skew between its clock wire and its data wires. Inside the block each pair is captured on the falling edge of ``smp_clk``, about 8.0 ns after the pin's rising edge at slow in run 29, and retimed on the next rising edge. The even sample is in bits 11:0 of each ``adcN_data``.

Resets
------

Every reset is active low and asserted asynchronously. Each must stay low for at least 60 ns (three ``hclk`` periods) with the clocks running, because each reset reaches the other domains through two-stage synchronizers. No order between the resets is required, and at power-up they can be asserted and released together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - Alone, while the other domains run
   * - ``smp_rst_n``
     - at any time. One two-stage synchronizer in the top releases the top's smp_clk logic and all four partitions at the same edge.
     - Clears the smp_clk domain with its configuration, the rings and the event in flight. Words still in the packet buffer are lost, and an event that was partly read out ends with the abort word and ``rd_last``. AHB accesses from 0x010 up end with ERROR until ``BRIDGE_STATUS`` bit 0 is set.
   * - ``rd_rst_n``
     - at any time, through a two-stage synchronizer in rd_clk
     - Clears the readout and the packet buffer and drops the event in flight. The configuration is kept, and no abort word is sent.
   * - ``hresetn``
     - synchronously to ``hclk``, as AHB-Lite requires. It is timed as an AHB input (11 ns, minimum 1 ns).
     - Clears the AHB slave and the bridge. The smp_clk registers keep their values, and a write in flight has an unknown outcome. ``BRIDGE_STATUS`` bit 0 reads 0 for an address phase in the ``hclk`` cycle in which ``hresetn`` rises and in the next one.

``rd_valid`` stays low until both ``smp_rst_n`` and ``rd_rst_n`` are released, and software polls ``BRIDGE_STATUS`` bit 0 before it reaches registers from 0x010 up. The section Resets of Weever-DDC interface gives the full effect of each reset.

In ``scan_mode`` the synchronizer outputs are replaced by their pins, so the tester holds all three resets inactive (high) during shift.

Scan
----

The block has full scan with twelve chains, each within one clock domain and one level, so no chain needs a lockup latch. The chains were stitched after placement, and the table gives those of release 1.2 (run 36). Release 1.2's ECO put its 34 new flops into the top's smp_clk chains, 20 into chain 8 and 14 into chain 9, each as one stretch ahead of the chain flop nearest to them; in release 1.1 (runs 33 and 34) those chains had 859 and 860 flops, as in runs 14, 22 and 29.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Chain
     - Domain
     - Length
   * - 0, 2, 4, 6
     - chain 0 of ``u_chan0`` to ``u_chan3``
     - smp_clk
     - 676
   * - 1, 3, 5, 7
     - chain 1 of ``u_chan0`` to ``u_chan3``
     - smp_clk
     - 677
   * - 8
     - top, first smp_clk chain
     - smp_clk
     - 879
   * - 9
     - top, second smp_clk chain
     - smp_clk
     - 874
   * - 10
     - top, hclk chain
     - hclk
     - 98
   * - 11
     - top, rd_clk chain
     - rd_clk
     - 492

Each partition chains 1,353 flops in run 33, two more than in run 29 (675 and 676). The two are the delayed read flags that let the gated read data clear to zero. The block of run 36 has 7,755 flops in its chains (7,721 in runs 33 and 34, 7,713 in run 29). Chain 0 of each partition starts with the 24 falling-edge ADC capture flops, so a bit entering ``scan_in`` of that chain is taken on the falling edge of ``scan_clk``.

Shift runs as follows:

- ``scan_mode`` is high for the whole test and low in functional operation. It is set by case analysis in both modes.
- ``scan_en`` is high during shift. It is also the test enable of every clock gate, so all gates are open while it is high.
- ``scan_clk`` runs at 25 MHz at most. The tester drives ``scan_in`` and ``scan_en`` up to 10 ns after a ``scan_clk`` edge and holds them at least 1 ns, and it strobes ``scan_out`` no later than 10 ns before the next edge, both counted at the block's registers (see Port timing).
- The longest chain is the top's 879 flops, so one load takes 879 cycles (35.2 us at 25 MHz).
- The scan-only delays ahead of the ``hclk`` and ``rd_clk`` muxes (see Clocks) are inside the block, and the tester sees one ``scan_clk``.

In shift every register must see ``scan_clk`` within 0.8 ns of the mean, because the scan flops' data-pin checks do not depend on ``scan_en`` and every functional crossing is therefore timed against ``scan_clk``. Run 34 put the latest register 0.25 ns after the mean and the earliest 0.49 ns before it at slow (0.14 and 0.24 ns at fast). The earliest are ``hclk`` registers of the AHB slave, as in run 33, where in run 29 they were the ``rd_clk`` registers. We time no separate capture mode (``scan_mode`` high, ``scan_en`` low). The shift mode's data-pin checks cover the functional paths against ``scan_clk``, so capture cycles should also run at 25 MHz.

The project's scan shift simulation passed a pattern through all twelve chains of run 34's netlists, with the clock-to-output delays of the layout, and saw no error and no unknown.

SRAM tie-offs
-------------

Every SRAM sits behind a wrapper that ties its test and trim pins, so none of them reaches a port.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Reason
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
     - the BIST port is idle, and the functional port is selected
   * - ``A_DLY`` (and ``B_DLY`` of the two-port macros)
     - 1
     - as the datasheet requires
   * - ``A_BM`` (and ``B_BM``)
     - all ones
     - every write is a whole word
   * - two-port macros: ``A_REN``, ``B_WEN``, ``B_DIN``
     - 0
     - port A only writes and port B only reads

Each tied pin has a tie cell of its own, because one tie cell for some 190 pins broke the slew limit. There is no memory BIST at the block's boundary, and the macros are not in the scan chains. Their arrays can be tested only functionally, the rings through the ADC inputs and an event's readout, and the packet buffer through events.

Timing exceptions
-----------------

The chip's constraints must carry every exception below when the block is timed flat or its netlist is merged into the chip's. Each stands in the level's SDC with its reason beside it. There is no multicycle path.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - top func, and ``scan_en`` in the partition's func
     - defines functional mode
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - top shift, and ``scan_en`` in the partition's shift
     - defines shift mode
   * - ``set_max_delay 10.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``pps`` and from ``smp_rst_n``
     - top func
     - asynchronous pins that reach only two-flop synchronizers and the clears behind them, bounded by one ``smp_clk`` period
   * - ``set_max_delay 12.5 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rd_rst_n``
     - top func
     - the same, bounded by one ``rd_clk`` period
   * - ``set_max_delay 20.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``pps``, ``smp_rst_n`` and ``rd_rst_n``
     - top shift
     - not driven in step with ``scan_clk``, and the resets are held inactive while the tester shifts
   * - ``set_max_delay 20.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``smp_rst_n``
     - partition shift
     - in shift the top's bypass puts the raw reset pin on the partition's port
   * - ``set_max_delay 10.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``smp_clk`` to ``hclk``, ``hclk`` to ``smp_clk``, ``smp_clk`` to ``rd_clk`` and ``rd_clk`` to ``smp_clk``
     - top func
     - the clocks are asynchronous, and every crossing ends on a synchronizer or on a register that a synchronized handshake or Gray pointer qualifies. The bound is the faster period of each pair. No path runs between ``hclk`` and ``rd_clk``.
   * - ``set_max_delay 5.0 -ignore_clock_latency`` from ``u_packet_buffer.u_writer.write_gray*`` and ``queue_write_gray*`` to the first stage of their synchronizers
     - top func
     - the queue entry and its Gray count load at the same ``smp_clk`` edge, and the write pointer that exposes the event's last word follows two cycles (20 ns) later. The read side must see the count first, so the count must still lead by more than one ``rd_clk`` period (12.5 ns) at the synchronizers. With both pointers bounded to 5 ns the lead is at least 15 ns, where the 10 ns clock-pair bound would leave 10 ns.
   * - ``set_max_delay 14.0 -ignore_clock_latency`` from ``hresetn`` to ``smp_clk``
     - top func
     - ``hresetn`` enters the smp_clk domain through a synchronizer, and its AHB budget already takes 11 ns of the ``hclk`` period, which leaves 3 ns of wire
   * - ``set_false_path -setup`` from ``scan_in[0]`` to ``u_capture.captured*/SCD`` (flat: from ``scan_in*`` to ``u_chan*/u_capture.captured*/SCD``)
     - partition func, and flat analysis of both levels
     - with ``scan_en`` held at 0 the scan data never reaches Q, and shift times the same path against ``scan_clk``. Hold stays.

The asynchronous bounds are the only check on the wire delay of the crossings and on the skew of the two packet buffer pointers. The chip must not replace them with ``set_clock_groups -asynchronous`` or with false paths between the three functional clocks, and must keep ``-ignore_clock_latency`` on each.

Hand-off views
--------------

``make handoff`` writes the views of the final routed databases into ``build/handoff/``, one folder per level, and ``MANIFEST.txt`` lists every file with its size. The views are generated and never committed. The counts and comparisons below are those of release 1.1, from ``make handoff`` on run 34's layout: 132 files, 197 MB.

.. list-table::
   :header-rows: 1

   * - View
     - ``weever_ddc/``
     - ``ddc_channel/``
   * - GDS
     - ``weever_ddc.gds``, the partitions merged in
     - ``ddc_channel.gds``
   * - Abstract LEF
     - ``weever_ddc.lef``, the L with its pins, its blockages drawn as the L so that the notch stays free, and each pin's antenna areas
     - ``ddc_channel.lef``, the partition as the top places it, with each pin's antenna areas
   * - Liberty
     - ``weever_ddc_func_{slow,typ,fast}.lib``
     - ``ddc_channel_func_{slow,typ,fast}.lib`` and ``ddc_channel_shift_{slow,typ,fast}.lib``
   * - Netlist
     - ``weever_ddc.v`` with the scan chains, ``weever_ddc_pg.v`` with supply pins for LVS
     - ``ddc_channel.v``, ``ddc_channel_pg.v``
   * - SPEF
     - ``weever_ddc_{slow,typ,fast}.spef`` (capacitance scaled by 1.12, 1.0 and 0.88, resistance as extracted, as sign-off extracts)
     - ``ddc_channel_{slow,typ,fast}.spef``
   * - SDC
     - ``weever_ddc_{func,shift}_{slow,typ,fast}.sdc``, standalone
     - ``ddc_channel_{func,shift}_{slow,typ,fast}.sdc``, standalone
   * - Hold report
     - ``hold/{func,shift}/{slow,typ,fast}/hold.rpt`` and ``hold/hold_summary.txt`` with each level's hold-buffer area
     -

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAMs have no -40 C view, and the fast corner uses their -55 C one.

From release 1.1 both LEFs state the antenna areas of every signal pin, read from the final database, so that the chip's antenna check sees the gates and drivers behind the block's edge:

- An input gets ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``, the sum of the cell gate areas on the pin's net inside the block.
- An output gets ``ANTENNADIFFAREA``, the sum of the diffusion areas of the drivers and antenna diodes on that net. An input with a diode on its net gets both.
- Each area is stated on the pin's own layer, and each cell pin counts with its largest figure over the layers, as the antenna checker takes it.
- A pin whose net has neither area inside carries the comment ``# no gate or diffusion area on the net inside`` in place of the lines.

The partition's abstract, which the top's flow and sign-off read, carries the same lines, so the top's antenna check now judges the wires into the partitions' inputs against the gates behind them. The hand-off check fails when a signal pin of either LEF has neither its lines nor the comment. On the partition abstract of runs 33 and 34 it passes, with 119 signal pins, 66 of them with gate area and 54 with diffusion area (``smp_rst_n`` has both).

The standalone SDCs are written from the committed ones by evaluating them in a bare Tcl interpreter. Every budget, latency and object list is written as a number or a plain list, and nothing is sourced. The port budgets count from the mean clock arrival at the block's registers, which differs by corner, so there is one file per mode and corner. The writer stops with the file and line of any command or object that it cannot resolve. Each written file reads alone in OpenSTA and gives the committed SDC's worst setup and hold within 0.1 ps.

The Liberty views are written from the routed layout with its parasitics, one corner a session, from the mode's constraints without port budgets, driving cells and input loads, since the chip's own drivers, wires and registers stand there. The model ignores the derate on its check arcs, so each setup, hold, recovery and removal arc gets the difference between its derated and its nominal value. The partition's views are characterized at the slews that the top delivers to its pins. Its shift views carry the scan hops at its boundary: ``scan_in[1:0]`` setup and hold against ``smp_clk`` (``scan_in[0]`` to the falling-edge capture flops, ``scan_in[1]`` to rising-edge flops) and ``scan_out[1:0]`` clock-to-output.

We check the views by timing the top in each mode against the partition's views and comparing, on every path through a partition pin, with flat timing of both netlists and their parasitics. A view may be optimistic by at most 0.025 ns, half the hold uncertainty. ``make signoff`` writes no hand-off. The figures below come from ``make handoff`` on run 34's layout. Each is the worst slack of the paths through a partition pin, and the difference is view minus flat, so a positive difference is optimistic.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, view (ns)
     - Setup, flat (ns)
     - Difference
     - Hold, view (ns)
     - Hold, flat (ns)
     - Difference
   * - func
     - slow
     - 2.322
     - 2.320
     - +0.002
     - 0.362
     - 0.342
     - +0.020
   * - func
     - fast
     - 1.876
     - 1.875
     - +0.002
     - 0.127
     - 0.117
     - +0.010
   * - shift
     - slow
     - 5.609
     - 5.702
     - -0.093
     - 0.363
     - 0.343
     - +0.020
   * - shift
     - fast
     - 7.517
     - 7.556
     - -0.039
     - 0.127
     - 0.117
     - +0.010

Every view is within the tolerance. The differences come from cutting each net at the partition's pins. In the view the partition side of a net is one pin capacitance, driven at one slew for all four copies, where flat timing sees the whole RC tree of each copy. Hold through the pins is the same in both modes within 1 ps (0.362 and 0.363 ns at slow in run 34), because the limiting paths lie behind the clock muxes, where both modes share one tree. On release 1.0's layout (runs 29 and 31) the largest difference was +0.023 ns of setup in shift at slow, and on run 14's 0.023 ns of hold at slow.

The hold report of run 34 was taken flat across both levels with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - func
     - +0.261
     - +0.148
     - +0.076
   * - shift
     - +0.246
     - +0.148
     - +0.047

Hold cells took 1.85% of the top's standard-cell area (355 cells) and 0.89% of the partition's (143 cells) in run 34, against a limit of 8% each. In run 29 they took 1.86% (367 cells) and 0.32% (54 cells).

Known weaknesses
----------------

Run 29 was built from commit eaa7128. Against run 22 it splits the leg's smp_clk tap at the lower packet buffer macro, places every gated tree's root beside its gate, repeats far leaves again, holds the scan-only delays from every repair, moves the delay lines beside their muxes in the ECO and upsizes buffers that no antenna diode protects. Both levels passed every sign-off check and every project check, and no limit is missed.

Run 34 was built from commit 15f7bd2, with the changes of release 1.1 listed at the start of these notes. Both levels passed every sign-off check, with their power goals (11.60 mW against at most 12.3 mW for the partition, 64.51 mW against at most 69.6 mW for the whole block), and every project check passed, so no limit is missed. Run 33, from commit 7c0283c, missed the 0.5 ns clock-path limit at one pin, the lower packet buffer's ``B_CLK`` at 0.547 ns; commit 2984060 mended it in the tree stage (see Clocks).

Within the limits, the weak points are these:

- The partition's setup at slow fell from +0.139 ns in run 29 to +0.097 ns in runs 33 and 34. The worst path now runs from the ring macro's ``A_DOUT[21]`` into ``ring_rd_data[21]``, which sits behind one of the new clock gates and so lost the clock reconvergence credit that it had on the shared tree (row P1 of Weever-DDC design review). The partition's hold stays at +0.100 ns at fast.
- The partition of runs 33 and 34 has 143 hold cells (0.89% of its cell area) against 54 in run 29, and 20,939 placed cells against 20,850.
- In run 34, flat hold is +0.047 ns in shift at fast, the thinnest of the six mode and corner pairs, and flat setup +0.089 ns in func at slow (+0.027 and +0.121 ns in run 29). The top's own hold at sign-off is +0.063 ns and its setup +0.960 ns.
- In run 34, the shift window's early side is 0.49 ns of the 0.8 ns at slow, set by ``hclk`` registers of the AHB slave and so by the ``hclk`` scan-only delay line. In run 29 it was 0.49 ns, set by the ``rd_clk`` registers.
- The widest channel between partitions is 39.84 um against 40 um (run 29). The partition outline is frozen at its 226 rows (943.2 x 869.4 um, run 33), because one more row, which release 1.1's clock gates would have added, broke the outline goal and moved the rails under the top's ``smp_clk`` mux (row P4).
- The top's ECO still gives strong drivers to slow nets after routing, 31 in run 34's functional pass and 8 in its shift pass (42 and 3 in run 33, 12 in run 29's first pass). Of run 34's 31, 22 reach a partition pin or one of the antenna diodes at the partitions' edges. A stronger port buffer made the top's placement 10.6% longer and its global routing detour the clock tree above the partitions (run 32, row P5), so release 1.1 keeps ``sg13g2_buf_1``.
- Antennas behind the partitions' edges were not visible to the top's antenna check up to release 1.0, because the abstract stated no areas. Release 1.1's abstract states them, and the top sign-off of runs 33 and 34 judged the wires into the partitions' inputs against the gates behind them and found no net that breaks a rule. A stricter copy of the kit's antenna deck, run by hand and not part of ``make signoff``, found no marker on the top's GDS of runs 12, 14 and 22. On run 29's layout it marks one gate, the input of ``output9433``, an ``sg13g2_buf_1`` that drives ``rd_data[29]``, at a cumulative Metal3 ratio of 200.16 against 200, with no diode. The sign-off command's notes let a ratio up to 220 stand in this deck. On the top GDS of runs 33 and 34 the deck marks nothing.
- The partition of runs 33 and 34 catches 28 of 30 mutants and 19 of 20 control mutants, against 29 and 20 in run 29, still above the bars. Two survivors are new, because the draw changed with the gated files: ``u_trigger.previous_envelope[1]`` held at 1 in the trigger's comparison, and ``u_ring.read_returning`` never reset (control). The third, an inverted clock at a coefficient register's clock gate, survived in run 29 too.
- The block has 103,987 placed cells other than fill and macros in run 34 (top 19,231, each partition 20,939, counted by ``make report-cells``), above the requirements' estimate of about 86,000. Run 29 had 102,710.
- The hand-off views and their comparison with flat timing come from ``make handoff`` on run 34's layout, the record run of release 1.1. Run 35, a second build without ``--record`` from a later commit that changes documents only, built identical final netlists, DEF and parasitics at both levels; its hand-off was not written.
- The IR figures exclude the drop along the TopMetal2 straps, which depends on how the chip feeds them (see Power).
- The SRAMs have no BIST access and are not covered by scan.

Release 1.2
-----------

Run 36 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 998e6ac) rebuilt release 1.1 and applied the ECO. Its top's figures that moved against run 34:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 36
   * - Top setup / hold, worst of every mode and corner
     - +0.960 / +0.063 ns
     - +0.665 / +0.059 ns
   * - Flat setup / hold
     - +0.089 / +0.047 ns
     - +0.089 / +0.044 ns
   * - smp_clk top sinks at slow: count, insertion, skew across the domain
     - 1,723, 2.39 to 2.89 ns, 0.526 ns
     - 1,757, 2.41 to 2.91 ns, 0.506 ns
   * - hclk and rd_clk at slow: insertion and skew
     - 1.16 to 1.33 ns, 0.177 ns; 1.56 to 1.86 ns, 0.304 ns
     - 1.16 to 1.33 ns, 0.175 ns; 1.56 to 1.86 ns, 0.297 ns
   * - Shift window at slow, early / late of the mean
     - 0.49 / 0.25 ns
     - 0.52 / 0.24 ns
   * - Worst clock-path slew, shift / func, slow
     - 0.390 / 0.302 ns
     - 0.402 / 0.302 ns
   * - Hold cells, top
     - 355 (1.85%)
     - 355 (1.81%)
   * - Power at the workload, whole block
     - 64.51 mW
     - 64.73 mW
   * - Static IR drop, top
     - 0.131%
     - 0.132%

The 34 new flops take their clock from 15 leaves of the left leg's smp_clk tree, 8 of which now drive 8 sinks, and their reset from the nearest register on the smp_clk domain's reset tree, so ``scan_mode`` bypasses their synchronizer as for every other register. The partition's figures, views and hand-off files are release 1.1's. ``make handoff`` on run 36's layout (PASS) writes the top's views from the ECO's database: they are within 0.020 ns of flat timing, and the top's LEF has every pin of release 1.1's in the same order and shapes. Its one other difference is the gate area that ``hresetn`` reaches, 0.9061 um2 on Metal3 against 0.3614 um2 in release 1.1. The view and hold tables of section Hand-off views are run 34's.

The head's layout
-----------------

Run 51 (``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean clone of commit 801e1be; the top judged again on the same layout from commit bd64bd2, run record 48) is not yet a release. Ports, pins and their shapes, outline, power grid and constraints are release 1.2's; the partition has a new layout and new views. Its figures that moved against run 36:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 51
   * - Partition setup / hold, worst of every mode and corner
     - +0.097 / +0.100 ns
     - +0.251 / +0.100 ns
   * - Top setup / hold, worst of every mode and corner
     - +0.665 / +0.059 ns
     - +0.143 / +0.0578 ns
   * - Flat setup / hold
     - +0.089 / +0.044 ns
     - +0.069 / +0.013 ns
   * - smp_clk at slow: top sinks, partition sinks, skew in a partition, skew across the domain
     - 2.41 to 2.91 ns, 2.42 to 2.91 ns, 0.353 ns, 0.506 ns
     - 2.26 to 2.80 ns, 2.37 to 3.00 ns, 0.384 ns, 0.736 ns
   * - hclk and rd_clk at slow: insertion and skew
     - 1.16 to 1.33 ns, 0.175 ns; 1.56 to 1.86 ns, 0.297 ns
     - 1.16 to 1.30 ns, 0.146 ns; 1.34 to 1.61 ns, 0.271 ns
   * - Shift window at slow, early / late of the mean
     - 0.52 / 0.24 ns
     - 0.66 / 0.39 ns
   * - Worst clock-path slew at slow
     - 0.402 ns (shift), 0.302 ns (func)
     - 0.450 ns in both modes, at the partition's envelope clock gate
   * - Hold cells, top / partition
     - 1.81% / 0.89% of cell area
     - 1.85% / 0.70%
   * - Power at the workload, partition / whole block
     - 11.60 / 64.73 mW
     - 11.71 / 64.21 mW
   * - Static IR drop, partition / top
     - 0.040% / 0.132%
     - 0.035% / 0.092%
   * - Placed cells, top / partition
     - 19,618 / 20,939
     - 19,545 / 21,045

``make handoff`` on run 51's layout (PASS) writes 135 files: the top's views are within 0.025 ns of flat timing, at the check's tolerance in shift at slow, and the top's LEF has the 286 pins of the base top in the same name, order, direction, use and shapes; the base top's floorplan, macro and pin scripts and RTL are release 1.1's unchanged. The view and hold tables of section Hand-off views are run 34's.
