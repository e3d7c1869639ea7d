Run 36: release 1.2, the functional ECO
=======================================

Run 36 is ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit 998e6ac. It rebuilt release 1.1 at both levels, applied the release 1.2 ECO to the top's final routed database and signed off the partition and the ECO's top with every project check. It ran from 00:26 to 02:38 at eight threads (2 hours 11 minutes) and exited 2: SIGNOFF PASS for ``ddc_channel`` and for the ECO's top ``weever_ddc_eco`` with every goal met, and every project check passing but the cell-kinds report, which could not classify the ECO's 471 new gates and strong drivers. Commit 1ff0822 gave that report the ECO's names, and ``make report-cells`` from it on run 36's layout passes (``runs/signoff/project_checks_run36.txt``).

Start database
--------------

The ECO starts from the top's ``6_final.odb`` as release 1.1's scripts rebuild it. Its checksums, written by the ECO's first step (``build/flow/weever_ddc_eco/start_checksums.txt``), equal those of run 34's files:

.. code-block:: text

   768c7e8f5162641514d8f7af999231d0  build/flow/weever_ddc/6_final.v
   39e9ccf48d62814072d22dcaaebcf0d9  build/flow/weever_ddc/6_final.def
   e0e3ca3d97f7ee89874788400b85cfbe  build/flow/weever_ddc/6_final.odb

The partition is release 1.1's: its final netlist and DEF are byte for byte run 34's, and every sign-off figure of it equals run 34's (``runs/signoff/ddc_channel_run36.txt``).

Trials before the run
---------------------

Seven trials on a copy of run 34's build led to the stage as run. Each fix is in the commit history of ``flow/weever_ddc_eco``.

- Copying the whole fan-in cones (1,049 gates for the read multiplexer, ``ID`` and the period register) placed gates at the mean of all their pins. Those on the partitions' read data started inside a partition and legalisation moved some 456 um. Detailed routing stood at 12,268 violations at 90% of its first iteration when it was stopped.
- Reusing database nets that ABC proves equal to cone nets cut the copy to 449 gates, and placing each new cell at the mean of the pins it drives, moved off macros, cut the largest legalisation move to 67 um (rows E3 and E13 of Weever-DDC design review).
- Removing the diodes of swept nets made the antenna repair reuse an existing diode's name and stop with signal 11 in ``RepairAntennas::setDiodeLoc``, since it names its diodes by counting those of the database. The edit now only disconnects them, and the last pass replaces them by fill.
- Opening the incremental global route after the edit left 289 new nets without wires, which the project's clock check found as drivers without parasitics. The route is opened before the edit again, and every stage now stops on a net left without wires.
- The copied period incrementer, a ripple chain, missed setup by 0.67 ns at slow once routed, and repair_timing after routing stopped with RSZ-0074. The edit stage now repairs setup on estimates with 1.5 ns in hand and gives strong drivers to touched nets near their slew limit before the first route.

A first clean run, from commit 8559b4d, was stopped 26 minutes in, during the partition's mutants, when the trial of the same scripts stopped with RSZ-0074; it gave no figure. The trial with the scripts of commit 998e6ac passed every sign-off check of the ECO's configuration but the record check (no row yet) and every project check.

ECO stage
---------

The stage's logs (``build/flow/weever_ddc_eco/``) give:

.. code-block:: text

   endpoints compared 7990, proved equal 7956, proved different 34, undecided 0
   changed and new registers as listed in eco/registers.txt
   nets reused from the database 558 of 1049, 50 through a new inverter (1475 candidates)
   EDIT 34 flops and 449 gates added, 34 data pins moved
   SWEEP 322 cells removed (6 diodes), 316 nets removed
   PLACE 483 new cells legalised, median move 15.4 um, 90% within 31.6 um, largest 67.0 um
   SCAN 20 flops joined chain 8 ahead of u_event_sequencer.drop_count\[31\]$_DFFE_PN0P_
   SCAN 14 flops joined chain 9 ahead of u_event_sequencer.header_second\[1\]$_DFFE_PN0P_
   EDIT 10 resized release 1.1 cells put back to their size for want of room

The 34 flops hang on 15 leaves of the left leg's smp_clk tree, 8 of which now have 8 sinks. The edit stage's repair on estimates buffered 58 touched nets, its setup repair reached +1.06 ns on estimates, and 10 nets got strong drivers before the first route, which closed with no violation. On extracted wires the func pass gave 11 more nets strong drivers and rerouted 129 nets (and 5 after its antenna round), the shift pass changed nothing, and the last func pass replaced the 6 disconnected diodes by fill. No hold delay cell was needed. Setup at slow read +0.689 ns before the func pass and +0.697 ns after the last; hold at fast +0.099 and +0.102 ns in func.

Sign-off
--------

Both configurations passed every check (``runs/signoff/*_run36.txt``). The ECO's top, from ``runs/signoff/weever_ddc_eco_run36.txt``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  bench        18 of 18 items passed, 1339 s
   PASS  gatesim      24 of 24 items passed, 2180 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS weever_ddc_eco: 31 passed; not applicable: rebuilt, faults, record

The frozen check's figures are 685 cells added (goal at most 1,400), 316 removed, 13 resized, 0 moved (goal 0) and 1,902 nets rerouted. ``equiv`` proves the final netlist equal to the patched RTL's synthesized netlist register by register, and ``rtl`` to the patched RTL.

After the run, on its layout: ``signoff run --release`` passed on ``ddc_channel`` (30 checks) and on ``weever_ddc_eco`` (32 checks, record and frozen included; ``runs/signoff/*_release_run36.txt``), ``make handoff`` passed (135 files, 201 MB, views within 0.020 ns of flat timing, the top's LEF pins equal to release 1.1's with the ``hresetn`` gate area the one other difference), and ``make report-cells`` from commit 1ff0822 passed. CI passed from a clean clone of commit 1ff0822 with an empty HOME in 18 minutes.

Before and after
----------------

Run 34 (release 1.1) against run 36 for the top, from the two runs' sign-off reports and project checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 36
   * - Setup, worst (func, slow)
     - +0.960 ns
     - +0.665 ns
   * - Hold, worst (shift, fast)
     - +0.063 ns
     - +0.059 ns
   * - Flat setup / hold
     - +0.089 / +0.047 ns
     - +0.089 / +0.044 ns
   * - Power, whole block
     - 64.51 mW
     - 64.73 mW
   * - Registers / placed cells / cell area
     - 2,309 / 19,231 / 311,335 um2
     - 2,343 / 19,618 / 317,504 um2
   * - Wire length
     - 1,963,166 um
     - 2,021,437 um
   * - smp_clk top sinks, slow / domain skew
     - 1,723 sinks, 2.39 to 2.89 ns / 0.526 ns
     - 1,757 sinks, 2.41 to 2.91 ns / 0.506 ns
   * - Shift window, early / late, slow
     - 0.49 / 0.25 ns
     - 0.52 / 0.24 ns
   * - Clock-path slew, shift / func, slow
     - 0.390 / 0.302 ns
     - 0.402 / 0.302 ns
   * - Hold cells, top
     - 355, 1.85%
     - 355, 1.81%
   * - Static IR drop, top
     - 0.131%
     - 0.132%
   * - Scan chains
     - 12, 7,721 flops
     - 12, 7,755 flops
   * - Mutants caught at the top
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Not run or not checked
----------------------

- The stricter copy of the kit's antenna deck was not run on run 36's GDS.
- Release 1.1's own top configuration (``signoff/weever_ddc.toml``) was not run on run 36's rebuilt release 1.1 top; its final netlist, DEF and database are those of run 34, which passed it.
- No second run without ``--record``: the record check of the ECO's configuration has not yet compared a run with run 36's row.
- The typical corner is judged by sign-off and the project's checks but not repaired by the ECO, as in release 1.1.
