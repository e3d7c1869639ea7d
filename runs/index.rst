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
