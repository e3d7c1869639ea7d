Weever-DDC integration notes
============================

Weever-DDC is delivered as one hard block, ``weever_ddc``, in the IHP SG13G2 PDK. Its outline is an L of about 4,800 x 1,400 um, and the ADC fills the notch at its lower right. The ADC ports sit on the notch's upper edge, AHB-Lite enters on the left edge, the readout stream leaves on the top edge, and the trigger, pulse-per-second, reset and test ports are on the bottom edge. The block contains four placements of the hardened channel partition ``ddc_channel``. Ports, registers and reset behaviour are specified in Weever-DDC interface, and sizes, clocking and budgets are derived in Weever-DDC plan.

Hand-off views
--------------

``make handoff`` builds every view from the final routed databases into ``build/handoff/``, one folder per level. The views are generated and are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``weever_ddc``
     - ``ddc_channel``
   * - GDS
     - full layout, the partitions merged in
     - partition layout
   * - LEF
     - abstract of the L for the chip floorplan
     - abstract used by the top
   * - Liberty
     - timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
     - timing model at the same three corners
   * - Netlist
     - routed Verilog netlist, partitions as instances
     - routed Verilog netlist
   * - SPEF
     - one per extraction corner
     - one per extraction corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The partition's abstract has pins on its top and bottom edges only, blockages over Metal1 to Metal5, and its supply pins on TopMetal1. Its timing models are written from the routed partition with its parasitics, one corner per session, from an SDC without a driving cell on the clock port, so that the clock pin's insertion is counted once. The top's timing against its partitions is confirmed by flat timing of both netlists with their parasitics, in both modes and at every corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Relation
   * - ``smp_clk``
     - 100 MHz
     - the ADC's clock buffer
     - asynchronous to ``hclk`` and ``rd_clk``
   * - ``hclk``
     - 50 MHz
     - fabric clock
     - asynchronous to ``smp_clk`` and ``rd_clk``
   * - ``rd_clk``
     - 80 MHz
     - readout controller
     - asynchronous to ``smp_clk`` and ``hclk``
   * - ``scan_clk``
     - 25 MHz
     - test pad
     - used in scan shift only

Every tree is built inside the block, and its insertion counts from the block's clock port. The SDC treats the three functional clocks as asynchronous and bounds every crossing with a maximum delay.

Resets
------

Every reset is active low and asserted asynchronously. Each must stay low for at least 60 ns, so that every other domain sees it through its synchronizer. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, and it is timed like the other AHB inputs. ``smp_rst_n`` and ``rd_rst_n`` can be released at any time.

Each reset can be asserted alone while the other domains run. The section Resets of Weever-DDC interface gives the full effect, which in short is:

- ``smp_rst_n`` clears the smp_clk domain and its configuration and the event in flight. Words still in the packet buffer are lost, and an event that was partly read out is closed with the abort word and ``rd_last``. AHB accesses from 0x010 up end with ERROR until ``BRIDGE_STATUS`` bit 0 is set, so software polls that bit before it reconfigures.
- ``rd_rst_n`` clears the readout and the packet buffer and drops the event in flight, and keeps the configuration. No abort word is sent.
- ``hresetn`` clears the AHB slave and the bridge and keeps the smp_clk registers. A write in flight at the reset has an unknown outcome, and the transfer in the first cycle after the release is taken.

``rd_valid`` stays low until both ``smp_rst_n`` and ``rd_rst_n`` are released.

ADC timing
----------

The ADC launches its data from the clock that it drives into ``smp_clk``, so the ADC budget counts from the edge at the block's ``smp_clk`` pin, not from the registers. Data at each ``adcN_data`` pin must be valid 3.5 ns after a rising edge at the ``smp_clk`` pin and held 0.4 ns after the next one. The chip's routing between the ADC and the block must keep within these figures, counting the ADC's own launch and the skew between its clock and data wires.

Inside the block each pair is captured on the falling edge of ``smp_clk`` and retimed on the next rising edge. The even sample is in bits 11:0 of each ``adcN_data``. The other ports' budgets are listed in the section Port budgets of Weever-DDC plan, and every port is characterized with an ``sg13g2_buf_4`` driver and a 20 fF load.

Scan mode
---------

- ``scan_mode`` is static. It is high for the whole test, where it switches all three functional trees to ``scan_clk`` and replaces each reset synchronizer by its pin, and low in functional operation.
- The resets must be held inactive (high) during shift.
- ``scan_en`` is high during shift and also drives the test enable of every clock gate.
- There are twelve chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, assigned as in the section Top ports of Weever-DDC interface. No chain crosses a clock domain or the partition boundary.
- A scan-only delay inside the block, ahead of the hclk and rd_clk scan clock muxes, aligns the trees in shift. The tester drives one ``scan_clk`` and sees no difference.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal, on TopMetal2 straps across the whole L. The chip grid connects to these straps. The SRAMs' array supply is joined to ``VDD`` inside the block.

The block's static IR-drop limit of 3% is shared between its levels, 1.5% in the top's grid and 1.5% in the partitions, both measured from the TopMetal2 straps. The chip's own drop to the straps comes on top of it.

Sign-off status
---------------

See the README for the current state of sign-off.
