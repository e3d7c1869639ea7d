Weever-DDC release notes
========================

Release 1.1
-----------

Release 1.1 lowers the block's power at the workload run of the testbench by at least 10% at each level, to at most 12.3 mW in the partition and 69.6 mW for the whole block, and changes nothing that the ports show. Each level's configuration states these as goals, with throughput and trigger latency held at release 1.0's 8,218 and 10 cycles. Release 1.1 is not made yet: run 33 signed the partition off, and its top had not finished when these notes were written.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The power report of release 1.0 (run 31's layout, ``make report-power``) put 65% of the partition's power and 86% of the top's own in clock trees and flops. The trees were built from the largest buffers, and some registers were clocked in every cycle while they held. The analysis and each fix's estimate are in the run record of runs 32 and 33.

- Clock trees. The partition's tree uses ``sg13g2_buf_2`` leaves and ``sg13g2_buf_4`` levels, the top's trees ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels under ``sg13g2_buf_16`` roots, and neither uses dummy loads (commit 75c9aed; the partition's placed abstract follows in commit 6ffdb07).
- Clock gates. Seven more clock gates in each partition: the register slave's access address and data and its read data, the ring's read data, the two halves of the decimator's output word, and the envelope's and trigger's registers read only with ``envelope_valid`` (commit d1d8f75). ``checks/gating_equivalence.sh`` proves each changed module equal to its release 1.0 copy, output by output from reset, and runs in ``make signoff`` and CI.
- The scan-only delay lines are placed beside their clock muxes and sized once, in the top's tree stage, and the ECO no longer moves or resizes them. One helper returns their cells and nets to every stage.
- The partition abstract that the top reads and the hand-off LEFs of both levels state each signal pin's antenna gate and diffusion areas from the final database, and the hand-off checks that every pin carries them.
- The partition's outline stays at its 226 rows of the RTL freeze; the clock gates' cells would have rounded the derived height up by one row.
- The partition's output port buffers stay ``sg13g2_buf_1``. An ``sg13g2_buf_4`` there made the top's placement 10.6% longer and broke its global routing in run 32, as in runs 24 and 25, so the ECO still mends the top's slow nets at those pins.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is run 29's and 31's layout (commit eaa7128). The partition of release 1.1 is run 33 (commit 7c0283c). The top's figures for release 1.1 are the estimate made before the build: the tree stage rerun on run 31's placement with the new settings, its power computed on placement wires with the workload's activity. The same estimate gave 21.86 mW for run 31's own tree against 22.62 mW signed off, so it runs about 3% low, mostly in the repeaters and combinational cells. They were not measured.

.. list-table::
   :header-rows: 1

   * - mW at the workload
     - ``ddc_channel`` 1.0
     - ``ddc_channel`` 1.1 (run 33)
     - ``weever_ddc`` own 1.0
     - ``weever_ddc`` own 1.1 (estimate)
   * - Clock tree buffers, trunks, taps and dummy loads
     - 3.194
     - 1.544
     - 11.560
     - 6.44
   * - Flops
     - 5.734
     - 5.276
     - 7.840
     - 7.75
   * - Clock gates
     - 0.032
     - 0.060
     - 0.027
     - 0.03
   * - Combinational, repeaters, hold buffers, scan-only delays
     - 3.961
     - 3.944
     - 2.452
     - 2.08
   * - SRAM
     - 0.775
     - 0.775
     - 0.739
     - 0.73
   * - Total
     - 13.696
     - 11.600
     - 22.618
     - 17.03
   * - Whole block (top's own and four partitions)
     -
     -
     - 77.40
     - about 63.4

Other figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition, run 33 against run 29: SIGNOFF PASS with every goal (die area 820,018 um2 as before); setup +0.097 ns (+0.139 ns), now on the ring read path, which lost its clock reconvergence credit behind its new clock gate; hold +0.100 ns (+0.100 ns); register skew 0.333 ns (0.312 ns) and port registers within 0.208 ns of the mean (0.178 ns); clock-pin slew at typical 93 ps (77 ps); mean clock arrival 1.626 ns (1.439 ns) at slow; 20,939 placed cells (20,850); hold cells 0.89% of cell area (0.32%); static IR drop 0.040% (0.044%); mutants 28 of 30 and 19 of 20 (29 and 20); line and branch coverage 100%. The top's figures of release 1.1 are not measured yet.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top of release 1.1 is not signed off. Its placement came out 3% longer than release 1.0's, global routing needed 40 extra rounds against 16, and the ECO's first pass met 42 slow nets against 12, whose rerouting took over an hour of single-threaded detailed routing.
- The partition's worst setup path, macro output to ``ring_rd_data``, has +0.097 ns at slow.
- The locked testbench leaves new mutants alive: ``u_trigger.previous_envelope[1]`` stuck at 1 in the trigger's comparison (partition), and ``u_chan2.u_trigger.blank_count[2]`` stuck at 1 in the end of blanking (top, in CI). Both can change a port, and the testbench is locked, so no test was added. The partition's control draw also holds ``u_ring.read_returning`` never reset, which changes no port (Weever-DDC test plan).
- The top's registers that hold, about 570 flops (2.4 mW, estimate), are not gated in this release.

Not run for release 1.1: the top's sign-off, ``signoff run --release`` on either level, ``make handoff``, the project's checks on a release 1.1 layout, and the stricter antenna deck.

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
