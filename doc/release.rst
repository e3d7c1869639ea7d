Weever-DDC release notes
========================

Release 1.1
-----------

Release 1.1 lowers the block's power at the workload run of the testbench by at least 10% at each level, to at most 12.3 mW in the partition and 69.6 mW for the whole block, and changes nothing that the ports show. Each level's configuration states these as goals, with throughput and trigger latency held at release 1.0's 8,218 and 10 cycles.

Release 1.1 is commit 4bf55e8, the design and scripts of commit 15f7bd2 with run 34's figures in ``runs/signoff.csv``. Run 34, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit 15f7bd2, exited 0 in 1 hour 16 minutes with SIGNOFF PASS at both levels, every goal met and every project check passing: 11.60 mW per partition and 64.51 mW for the block, 15.3% and 16.7% below release 1.0. ``signoff run --release`` passes on both levels of run 34's layout, and ``make handoff`` wrote and checked the hand-off from it. Commit 4bf55e8 differs from 15f7bd2 only in documents, run records, ``runs/signoff.csv`` and ``signoff/pending``, which it empties. A later commit that changes the RTL, constraints, flow scripts, checks or sign-off configuration is no longer release 1.1 and must say so here.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The power report of release 1.0 (run 31's layout, ``make report-power``) put 65% of the partition's power and 86% of the top's own in clock trees and flops. The trees were built from the largest buffers, and some registers were clocked in every cycle while they held. The analysis and each fix's estimate are in the run record of runs 32 to 34.

- Clock trees. The partition's tree uses ``sg13g2_buf_2`` leaves and ``sg13g2_buf_4`` levels, the top's trees ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels under ``sg13g2_buf_16`` roots, and neither uses dummy loads (commit 75c9aed; the partition's placed abstract follows in commit 6ffdb07).
- Clock gates. Seven more clock gates in each partition: the register slave's access address and data and its read data, the ring's read data, the two halves of the decimator's output word, and the envelope's and trigger's registers read only with ``envelope_valid`` (commit d1d8f75). The change was read for faults before it was built (rows P1 to P3 of Weever-DDC design review). ``checks/gating_equivalence.sh`` proves each changed module equal to its release 1.0 copy, output by output from reset, and runs in ``make signoff`` and CI.
- A macro's clock copy that stands over 150 um from the macro's pin is an ``sg13g2_buf_16`` (commit 2984060). With the smaller leaves, run 33's ``sg13g2_buf_4`` copy 455 um from the lower packet buffer gave its ``B_CLK`` a 0.547 ns edge at slow against the 0.5 ns clock-path limit; in run 34 the worst edge on an ``rd_clk`` path is 0.295 ns (row P6 of Weever-DDC design review).
- The scan-only delay lines are placed beside their clock muxes and sized once, in the top's tree stage, and the ECO no longer moves or resizes them. Two procedures of the common stage setup return their cells and nets to every stage.
- The partition abstract that the top reads and the hand-off LEFs of both levels state each signal pin's antenna gate and diffusion areas from the final database, and the hand-off checks that every pin carries them. The top's sign-off now judges the partitions' inputs, which it noted as not checked in release 1.0, and finds no antenna net.
- The partition's outline stays at its 226 rows of the RTL freeze; the clock gates' cells would have rounded the derived height up by one row (row P4).
- The partition's output port buffers stay ``sg13g2_buf_1``. An ``sg13g2_buf_4`` there made the top's placement 10.6% longer and broke its global routing in run 32, as in runs 24 and 25, so the ECO still mends the top's slow nets at those pins (row P5).

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is run 31's layout (commit eaa7128, identical to run 29's) and release 1.1 run 34's (commit 15f7bd2, whose partition is identical to run 33's), both from ``make report-power`` (``runs/signoff/power_breakdown_run31.txt`` and ``power_breakdown_run34.txt``).

.. list-table::
   :header-rows: 1

   * - mW at the workload
     - ``ddc_channel`` 1.0
     - ``ddc_channel`` 1.1
     - ``weever_ddc`` own 1.0
     - ``weever_ddc`` own 1.1
   * - Clock tree buffers, trunks, taps and dummy loads
     - 3.194
     - 1.544
     - 11.560
     - 6.991
   * - Flops
     - 5.734
     - 5.276
     - 7.840
     - 7.811
   * - Clock gates
     - 0.032
     - 0.060
     - 0.027
     - 0.027
   * - Combinational, repeaters, hold buffers, scan-only delays
     - 3.961
     - 3.944
     - 2.452
     - 2.543
   * - SRAM
     - 0.775
     - 0.775
     - 0.739
     - 0.739
   * - Total
     - 13.696
     - 11.600
     - 22.618
     - 18.110
   * - Whole block (top's own and four partitions)
     -
     -
     - 77.40
     - 64.51

Before the build the top's own power was estimated at 17.03 mW on placement wires (run 31's tree estimated the same way: 21.86 mW against 22.62 mW signed off), and the partition's at 12.0 mW from the trees alone, with about 0.4 mW more from the clock gates. Measured, the trees saved 1.65 mW in the partition (1.73 mW estimated) and 4.57 mW at the top (4.83 mW estimated), and the partition's clock gates 0.46 mW (0.4 mW estimated).

Other figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 34 against run 29, the project's checks included (``runs/signoff/*_run34.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 29)
     - Release 1.1 (run 34)
   * - Sign-off
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks, every goal met
   * - Project checks
     - all pass
     - all pass, and the equivalence proof of the clock gates
   * - Setup, partition / top
     - +0.139 / +0.711 ns
     - +0.097 / +0.960 ns
   * - Hold, partition / top
     - +0.100 / +0.040 ns
     - +0.100 / +0.063 ns
   * - Flat timing, setup / hold
     - +0.121 / +0.027 ns
     - +0.089 / +0.047 ns
   * - Hold buffers, top / partition
     - 1.86% / 0.32%
     - 1.85% / 0.89%
   * - ``smp_clk`` insertion, top / partition sinks, slow
     - 2.32 to 2.79 / 2.37 to 2.82 ns
     - 2.39 to 2.89 / 2.42 to 2.91 ns
   * - ``smp_clk`` skew, worst partition / domain, slow
     - 0.414 / 0.503 ns
     - 0.353 / 0.526 ns
   * - ``hclk``, ``rd_clk`` insertion and skew, slow
     - 1.10 to 1.26 (0.162), 1.38 to 1.68 (0.301) ns
     - 1.16 to 1.33 (0.177), 1.56 to 1.86 (0.304) ns
   * - Shift window, early / late of the mean, slow
     - 0.49 / 0.28 ns
     - 0.49 / 0.25 ns
   * - Clock-path slew, worst
     - 0.347 ns
     - 0.390 ns, at the first cell of the ``rd_clk`` scan-only delay line in shift; 0.302 ns in func
   * - Clock-pin slew at typical, partition / top (sign-off)
     - 77 / 55 ps
     - 93 / 84 ps
   * - Static IR drop, partition / top
     - 0.044% / 0.138%
     - 0.040% / 0.131%
   * - Die area, partition / top
     - 820,018 / 6,732,178 um2
     - as release 1.0
   * - Placed cells, top / partition
     - 19,310 / 20,850
     - 19,231 / 20,939
   * - Mutants caught at the top / partition, all and control
     - 28 and 19 / 29 and 20
     - 28 and 19 / 28 and 19
   * - Throughput, trigger latency
     - 8,218, 10 cycles
     - 8,218, 10 cycles

The clock tree, the shift window and the insertion of each clock in run 34 are in Weever-DDC integration notes, section Clocks. The partition's worst setup path is now the ring read path into ``ring_rd_data``, which lost its clock reconvergence credit behind its new clock gate (row P1 of Weever-DDC design review).

Known weaknesses
~~~~~~~~~~~~~~~~

- The partition's worst setup path, macro output to ``ring_rd_data``, has +0.097 ns at slow, against +0.139 ns in release 1.0.
- The top's placement is 3% longer than release 1.0's (legalized HPWL 1,633,633 um against 1,585,565 um), global routing needs 43 extra rounds against 16, and the ECO's first pass met 31 slow nets against 12, 22 of them at a partition pin or an edge diode. Run 33, on the same placement, took 74 minutes over its ECO's first rerouting and run 34 8 minutes: run 34's reached no violation after four optimization iterations, where run 33's needed twelve, seven of them single-threaded tile iterations. Which run a given build resembles is not under the flow's control.
- The locked testbench leaves new mutants alive: ``u_trigger.previous_envelope[1]`` stuck at 1 in the trigger's comparison (partition), and ``u_chan2.u_trigger.blank_count[2]`` stuck at 1 in the end of blanking (top). Both can change a port, and the testbench is locked, so no test was added. The partition's control draw also holds ``u_ring.read_returning`` never reset, which changes no port (Weever-DDC test plan).
- The top's registers that hold, about 570 flops (2.4 mW, estimate), are not gated in this release.
- Sign-off's electrical check judges the packet buffers' clock pins against the macro's Liberty limit of 0.595 ns, not the 0.5 ns clock-path limit of the plan; the project's clock check applies 0.5 ns there.
- The top's global-route stage still places 470 antenna diodes beside the partitions' pins and the top gates that they drive (run 34), as in release 1.0, although the abstract now states the pins' areas. They stay until a run shows that the router's own repair covers these nets without them.

Runs for release 1.1
~~~~~~~~~~~~~~~~~~~~

- Run 32 (commit 75c9aed, without ``--record``): the partition with the smaller trees passed everything but the record check at 11.98 mW; the top was stopped at global route after the ``sg13g2_buf_4`` port buffers (run record 32).
- Run 33 (commit 7c0283c, ``--record``): SIGNOFF PASS at both levels with every goal; the project's clock check failed at ``B_CLK`` (0.547 ns), so ``make signoff`` exited 1. ``signoff run --release`` (30 and 31 checks) and ``make handoff`` passed on its layout. ``make signoff`` took 3 hours 25 minutes.
- Run 34 (commit 15f7bd2, ``--record``): the release run, ``make signoff`` exit 0 in 1 hour 16 minutes at eight threads. Then, on its layout, ``signoff run --release`` on both levels (SIGNOFF PASS, 30 checks for ``ddc_channel`` and 31 for ``weever_ddc`` with the record check), ``make handoff`` (PASS, 132 files, 197 MB; every signal pin of both LEFs states its antenna areas, 119 and 284 pins; the partition's views within 0.020 ns of flat timing against a tolerance of 0.025 ns) and ``make picture``.
- Run 35 (commit d273ed3, which differs from release 1.1 in documents only): ``make signoff PNR_THREADS=8`` without ``--record`` from a clean checkout, exit 0 in 1 hour 6 minutes, SIGNOFF PASS at both levels (30 and 31 checks) with the record check passing against run 34's figures, and every project check passing. Its final netlists and DEF are byte for byte run 34's at both levels, and so are its parasitics but for the date line.
- CI (``make ci``) passed with an empty HOME from a clean clone of commit e916128 (12 minutes), which has every file of release 1.1 but five documents and one sign-off excerpt, again from commit a660425 (17 minutes), and before from clean clones of commits 79ebf6f (21 minutes) and 19fac1a (15 minutes).

The stricter copy of the kit's antenna deck, run by hand and not part of ``make signoff``, marks nothing on the top GDS of run 33 or of run 34 (8 minutes at six threads); release 1.0's one gate at 200.16 is gone.

Not run for release 1.1: a comparison of the GDS files of runs 34 and 35 beyond their DEF, and the release checks and hand-off on run 35's layout.

Release 1.0
-----------

Release 1.0 is the block ``weever_ddc`` with its channel partition ``ddc_channel``, in IHP SG13G2 at 100 MHz. Its layout is built by the flow scripts of commit eaa7128, which no later commit changes: run 29 built and signed it off from a clean checkout with ``--record``, run 31 did so again without ``--record`` so that the record check compared its figures with run 29's, ``signoff run --release`` passed on both levels of run 31's layout, and ``make handoff`` wrote the hand-off from it. The RTL is frozen at commit 4a270f9. Release 1.0 is commit eaa7128's design and scripts with run 29's figures in ``runs/signoff.csv``: the commit that first carried this text differs from eaa7128 only in documents, run records and that file. A later commit that changes the RTL, constraints, flow scripts, checks or sign-off configuration is no longer release 1.0 and must say so here.

What the hand-off holds
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the hand-off into ``build/handoff/`` from the final databases, and ``build/handoff/MANIFEST.txt`` lists every file with its size. The views are generated and never committed. Each view and its use are described in the section Hand-off views of Weever-DDC integration notes.

.. list-table::
   :header-rows: 1

   * - View
     - ``weever_ddc``
     - ``ddc_channel``
   * - GDS and abstract LEF
     - yes
     - yes
   * - Liberty
     - func at slow, typical and fast
     - func and shift at slow, typical and fast
   * - Netlist with scan, and with supply pins
     - yes
     - yes
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - Standalone SDC
     - func and shift at each corner
     - func and shift at each corner
   * - Hold report
     - per mode and corner, flat, with each level's hold-buffer area
     -

Figures
~~~~~~~

The figures are from run 29, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit eaa7128, and ``runs/signoff.csv`` holds them. Run 31, the same scripts without ``--record``, built identical final netlists, DEF and parasitics at both levels and passed the record check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddc_channel``
     - ``weever_ddc``
   * - Sign-off
     - SIGNOFF PASS, 29 checks (run 29), 30 with the record check (run 31); ``--release``: SIGNOFF PASS, 30 checks (run 31's layout)
     - SIGNOFF PASS, 30 checks (run 29), 31 with the record check (run 31); ``--release``: SIGNOFF PASS, 31 checks (run 31's layout)
   * - Setup, worst of every mode and corner
     - +0.139 ns
     - +0.711 ns
   * - Hold, worst of every mode and corner
     - +0.100 ns
     - +0.040 ns
   * - Power (workload activity)
     - 13.70 mW
     - 77.40 mW
   * - Static IR drop
     - 0.044%
     - 0.138%
   * - Die area
     - 820,018 um2
     - 6,732,178 um2
   * - Placed cells other than fill and macros
     - 20,850
     - 19,310

Every project check passed in runs 29 and 31 (``runs/signoff/project_checks_run29.txt``): clock insertion, skew, the shift window and clock-path edges (worst 0.347 ns against 0.5 ns), flat timing across both levels (setup +0.121 ns, hold +0.027 ns), scan shift through all chains, channels, TopMetal2 spacing, the four-state reset simulation, hold-cell area (1.86% at the top), the hold report, worst paths and placed cells by kind. ``make handoff`` ran on run 31's layout in 8 minutes and wrote 132 files (195 MB), and its view check found every partition view within 0.023 ns of flat timing against a tolerance of 0.025 ns; on run 29's layout it gave the same table.

Known weaknesses
~~~~~~~~~~~~~~~~

- Flat hold is +0.027 ns in shift at fast, on a path from an ``hclk`` register of the AHB slave to a register bank register on the sample tree, and the top's own hold at sign-off +0.040 ns.
- The shift window's early side is 0.49 ns of its 0.8 ns at slow, set by the ``rd_clk`` registers and the sizing of their scan-only delay line.
- The top's ECO gives strong drivers to 12 slow nets in its first pass, most of them the partitions' output pins behind ``sg13g2_buf_1`` port buffers. A stronger port buffer made the top's placement longer and overflowed global routing (runs 24 and 25), so it was taken back.
- The stricter copy of the kit's antenna deck, run by hand on the top's GDS of runs 29, 30 and 31 and not part of ``make signoff``, marks one gate: the input of the ``sg13g2_buf_1`` that drives ``rd_data[29]``, at a ratio of 200.16 against 200 with no diode. The sign-off command's notes on closing let a ratio up to 220 stand in that deck. The sign-off's own antenna check passes.
- The top's main detailed routing spends most of its 40 minutes in guide-tile iterations that run on one thread.
- The widest channel between partitions is 39.84 um against 40 um.
- The placed count, 102,710 cells, is above the requirements' "about 86,000". The plan gives the difference by kind.
- The locked cell limits (36,000 and 28,000 per level) are twice the requirements' estimates and so looser than the requirements; they are locked and were not changed.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Run 29 (commit eaa7128): both levels to GDS from a clean checkout, ``signoff run --record`` on each and the project's checks, ``make signoff`` exit 0 in 2 hours 3 minutes at eight threads; then ``make handoff`` and ``make picture`` on its layout, and the stricter antenna deck on its top GDS.
- Run 30: the same commit on a copy of run 26's build from the ECO on, for an early answer; identical final netlist, DEF and parasitics.
- Run 31 (commit eaa7128, brought to ad7b1aa for ``runs/signoff.csv`` before the top's sign-off): ``make signoff`` without ``--record``, exit 0 in 2 hours 2 minutes, SIGNOFF PASS at both levels with the record check passing; then ``signoff run --release`` on both levels (SIGNOFF PASS, 30 and 31 checks) and ``make handoff`` (PASS) on its layout.
- CI (``make ci``) passed from a clean clone of commit 127e974 with an empty HOME in 19 minutes beside run 31, and of commit 3e18ab2 in 19 minutes; the later commits change only documents and run records.
- After run 31, the stricter antenna deck on its top GDS (12 minutes at eight threads): the same one gate as on runs 29 and 30.
- Not run: a comparison of the GDS files of runs 29 and 31 beyond their DEF.
