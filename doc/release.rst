Weever-DDC release 1.0
======================

Release 1.0 is to be the block ``weever_ddc`` with its channel partition ``ddc_channel``, in IHP SG13G2 at 100 MHz, built and signed off from one commit by ``make signoff`` from a clean checkout, checked with ``signoff run --release`` on both levels, and handed off with ``make handoff``. It has not been made yet. In run 22 (commit 374b871) the partition is signed off, and the top came through routing and its ECO with DRC, LVS and antennas clean but missed on one scan clock net and one gated tree's root edge. Commit 6f113af fixed both in the top's tree stage, and its run 23 then missed on one antenna net in sign-off and on the top's latest smp_clk register (3.035 ns against 3.0 ns), one leaf's clock edge (0.522 ns) and the shift window (0.844 ns against 0.8 ns) in the project's clock check. This note gives what is ready and what is missing. The RTL is frozen at commit 4a270f9.

What the hand-off holds
-----------------------

``make handoff`` will write the hand-off into ``build/handoff/`` from the final databases, and ``build/handoff/MANIFEST.txt`` lists every file with its size. The views are generated and never committed. Each view and its use are described in the section Hand-off views of Weever-DDC integration notes.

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
-------

The figures are from run 22, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit 374b871. The partition came out identical in runs 19, 20 and 22, and ``signoff run --release`` passed on run 19's results.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddc_channel``
     - ``weever_ddc``
   * - Sign-off
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS, 30 checks with the record check (run 19)
     - SIGNOFF FAIL, 29 of 30 checks passing, electrical failing (1.356 ns of slew against 1 ns on one net)
   * - Setup, worst of every mode and corner
     - +0.139 ns
     - +0.934 ns
   * - Hold, worst of every mode and corner
     - +0.100 ns
     - +0.059 ns
   * - Power (workload activity)
     - 13.70 mW
     - 77.36 mW
   * - Static IR drop
     - 0.044%
     - 0.162%
   * - Die area
     - 820,018 um2
     - 6,732,178 um2
   * - Placed cells other than fill and macros
     - 20,850
     - 19,331

The flat checks across both levels ran on run 22's layout, and all passed but the clock check, which found the two clock-path edges over 0.5 ns (0.516 ns in func, 1.347 ns in shift). The hand-off script and the view check ran on run 22's layout outside ``make`` (views within 0.016 ns of flat timing). The last layout with both levels signed off is run 14's (commit 409b780), built with older scripts.

Known weaknesses
----------------

- The top has not been signed off with the current scripts. Run 22 missed on the scan clock net into the rd_clk scan-only delay line and on the root edge of the gated tree behind ``u_register_bank.u_config_gate``. Commit 6f113af fixed both, and run 23 missed on the four items above, whose causes its record gives.
- The top's tree-stage repair turns the last stage of the rd_clk scan-only delay line into an ``sg13g2_buf_2`` before the lines are marked dont_touch. The shift window still holds in run 22 (0.33 ns on either side of the mean).
- The top's main detailed routing spends most of its 47 minutes in guide-tile iterations that run on one thread.
- The widest channel between partitions is 39.84 um against 40 um, and the top's latest smp_clk register sits at 2.96 ns against 3.0 ns (run 22).
- The stricter antenna deck was run by hand on the top's GDS of runs 12, 14 and 22 only (no marker), and is not part of ``make signoff``.
- The placed count, about 103,000 cells, is above the requirements' "about 86,000". The plan gives the difference by kind.

What was run and what was not
-----------------------------

- Run 19 (commit 85cdf93): the partition to GDS, ``signoff run --record`` and ``signoff run --release`` on it, both passing.
- Run 22 (commit 374b871): both levels to GDS, ``signoff run --record`` on each and the project's checks. The hand-off script and the view check on its layout, outside ``make``.
- Run 23 (commit 6f113af): both levels to GDS, ``signoff run --record`` on each and the project's checks. The partition passed, the top failed on one antenna net.
- Not run: ``make signoff`` without ``--record``, ``signoff run --release`` on the top, and ``make handoff`` from a signed-off layout of the current scripts.
- CI (``make ci``) passed on commits 374b871 and baadf15.
