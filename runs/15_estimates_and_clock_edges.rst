Run 15: wire estimates, clock edges and the partition's capture clock
=====================================================================

Commit 83e49e2, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a fresh clone. Against run 14 it brings the closure changes of rows C1 to C3, C7 and C8 of Weever-DDC design review: clock-path edges held to 0.5 ns and the top's trees built to it, wire estimates per corner with Metal5 at its extracted capacitance, the ECO's slow-net threshold keyed to each pin's own limit, setup repaired again after global routing in the partition, the ADC pins on the notch edge, and the partition's views written without port budgets and with derated check arcs.

The wire estimates came from a fit over run 14's routed nets. Extracted capacitance per um of routed length, nominal, against the platform's figures:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Partition, fitted
     - Top, fitted
   * - Metal2
     - 0.169
     - 0.119
     - 0.145
   * - Metal3
     - 0.183
     - 0.133
     - 0.192
   * - Metal4
     - 0.166
     - 0.158
     - 0.164
   * - Metal5
     - 0.086
     - 0.178
     - 0.194

Only Metal5 is far off, and it carries a third of the top's long wires, so only Metal5 changed (0.185 fF/um). On run 14's routed top before its ECO, 390 nets had a pin over 0.6 ns on extracted wires, and for 76 of them the estimate on global routes had put that edge at less than half.

The partition came out with +0.159 ns of setup on its own extraction, against +0.081 ns in run 14: the repair after global routing took the ring read path from +0.159 ns, where it now sits, instead of leaving it at +0.281 ns on estimates that extraction cut to +0.081. Its ECO found no slow net under the new threshold. Sign-off failed it on one item:

::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 150.84 ps (at most 150), u_capture.captured[15]$_DFF_N_/CLK; 8 of 1351 pins over
    SIGNOFF FAIL ddc_channel (not signed off): 28 passed; failed: clocks

The eight falling-edge capture flops behind one copy of the capture clock inverter, an ``sg13g2_inv_1``, saw 150.8 ps at typical against sign-off's 150 ps at register clock pins. Run 14 had the same inverter, with 147.6 ps. Every clock inverter ahead of registers now becomes an ``sg13g2_inv_2`` before it is split (commit 89f4930), and run 16 was started from that commit while this run was still routing the top.

The top's detailed routing in this run converged slowly and still had 160 violations in its antenna round after 70 minutes, with run 16 sharing the machine. Run 16 reached the same stage with a clean route 40 minutes earlier, so this run was stopped there. Its top was not signed off and its project checks did not run.
