Runs
====

One row for each run that decided something. Setup is the worst slack at the slow corner and hold the worst at the fast corner, both of the stage's own timing (ideal clocks before the tree, estimated wires before routing). Area is standard-cell area without fill.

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
