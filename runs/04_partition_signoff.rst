Run 04: partition to GDS and its first sign-off runs
====================================================

Commits 423d16e and 3c29a82, eight threads, ``signoff run signoff/ddc_channel.toml -j 8``.

The first detailed route stopped on ``GRT-0281 Net scan_en has a large fanout of 1373 terminals``. The functional SDC holds ``scan_en`` at 0, and repair leaves a constant net alone, so the scan enable reached every scan flop unbuffered. Placement now lifts the case analysis before buffering and repair. The restarted route ended with ``Number of violations = 0`` after 4 minutes on 8 threads, and with no antenna violation.

The first sign-off run passed 27 checks and failed ``electrical`` (and ``record``, which has no row yet):

::

    slew/func/slow_1p08V_125C: 194 pins over; worst u_ring.g_bank[1].u_sram.u_macro/A_BIST_DIN[31] 1.367 ns (at most 0.5952)
    capacitance ...: 6 pins over; worst u_ring.g_bank[0].u_sram.u_macro/A_DOUT[10] 97.06 fF (at most 64)

One tie cell drove every BIST, mask and trim pin of both ring macros, and six SRAM read-data pins drove routed wires half again longer than placement estimated. Tie cells are now one per pin and placement repairs with a capacitance margin of 30%. The second run left one pin:

::

    slew/func/slow_1p08V_125C: 1 pins over; worst u_ring.g_bank[1].u_sram.u_macro/A_ADDR[4] 0.6147 ns (at most 0.5952)

A hold delay cell drives that address pin. Slew repair with a 20% margin now follows hold repair in the tree stage, for the next run.

.. list-table::
   :header-rows: 1

   * - Figure (second run)
     - Value
   * - Setup WNS, func slow
     - +0.135 ns
   * - Hold WNS, func and shift fast
     - +0.101 ns
   * - Clock insertion, slow mean
     - 1.49 ns
   * - Clock skew
     - 0.379 ns
   * - Clock slew at typical
     - 146.8 ps (limit 150)
   * - Placed cells
     - 20,691
   * - Standard-cell area
     - 278,304 um2
   * - Router violations, DRC markers
     - 0, 0
   * - Power on the workload
     - 13.78 mW
   * - Static IR drop
     - 0.038% (limit 1.5%)

Not run here: the project's own checks on the routed partition (clock tree, hold-buffer area, scan shift), which need the top for the flat figures.
