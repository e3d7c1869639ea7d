Weever-DDC release 1.0
======================

Release 1.0 is to be the block ``weever_ddc`` with its channel partition ``ddc_channel``, in IHP SG13G2 at 100 MHz, built and signed off from one commit by ``make signoff`` from a clean checkout, checked with ``signoff run --release`` on both levels, and handed off with ``make handoff``. It has not been made, because one limit of the project's clock check is still missed: in shift at slow, the rd_clk clock mux's scan input sees a 0.800 ns edge against the 0.5 ns clock-path limit, and ``make signoff`` fails on it. Every other step of the release ran on the scripts of commit c9d302b and passed, as listed below, so that layout is the candidate for release 1.0. The RTL is frozen at commit 4a270f9.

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

The figures are from run 26, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit c9d302b. Run 27, the same scripts without ``--record``, gave SIGNOFF PASS at both levels with every recorded figure equal to run 26's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddc_channel``
     - ``weever_ddc``
   * - Sign-off
     - SIGNOFF PASS, 29 checks (run 26), 30 with the record check (run 27); ``--release`` SIGNOFF PASS, 30 checks (run 26's layout)
     - SIGNOFF PASS, 31 checks with the record check (run 27); ``--release`` SIGNOFF PASS, 31 checks (run 26's layout)
   * - Setup, worst of every mode and corner
     - +0.139 ns
     - +0.779 ns
   * - Hold, worst of every mode and corner
     - +0.100 ns
     - +0.068 ns
   * - Power (workload activity)
     - 13.70 mW
     - 77.39 mW
   * - Static IR drop
     - 0.044%
     - 0.135%
   * - Die area
     - 820,018 um2
     - 6,732,178 um2
   * - Placed cells other than fill and macros
     - 20,850
     - 19,266

The project's checks across both levels ran in runs 26 and 27 with the same results. All passed but the clock check, which misses the one edge above. ``make handoff`` ran on run 26's layout in 11 minutes and wrote 132 files (195 MB), and its view check found every partition view within 0.021 ns of flat timing against a tolerance of 0.025 ns.

Known weaknesses
----------------

- The clock-path edge at ``u_rd_clk_mux.u_mux/A1``, 0.800 ns in shift at slow against 0.5 ns, from the last rd_clk scan-only delay cell 650 um from its mux. Moving the delay lines beside their muxes removed it in run 28 but put the rd_clk registers 0.869 ns before the scan_clk mean, so the line must be resized with the move.
- The top's ECO gives strong drivers to 12 slow nets in its first pass, most of them the partitions' output pins behind ``sg13g2_buf_1`` port buffers. A stronger port buffer made the top's placement longer and overflowed global routing (runs 24 and 25), so it was taken back.
- Flat hold is +0.043 ns in shift at fast, the thinnest pair.
- The top's main detailed routing spends most of its 40 minutes in guide-tile iterations that run on one thread.
- The widest channel between partitions is 39.84 um against 40 um.
- The stricter antenna deck was run by hand on the top's GDS of runs 12, 14 and 22 only (no marker), not on run 26, and is not part of ``make signoff``.
- The placed count, 102,666 cells, is above the requirements' "about 86,000". The plan gives the difference by kind.

What was run and what was not
-----------------------------

- Run 26 (commit c9d302b): both levels to GDS, ``signoff run --record`` on each and the project's checks. The partition passed; the top failed only on a stale pending row, removed in commit 1d3eca6. Then, on its layout with the pending list of that commit, ``signoff run --release`` on both levels and ``make handoff``.
- Run 27 (commit a4909ca, brought to 1d3eca6 for the record and pending files before its sign-off): ``make signoff`` without ``--record``. SIGNOFF PASS at both levels with the record check passing, the clock check failing as in run 26, so ``make signoff`` exits with an error. Its GDS files are not byte-identical to run 26's; they were not compared further.
- Run 28: a trial of the delay-line move on a copy of run 26's build, taken back (commit 32721f1).
- CI (``make ci``) passed on commit dc691b4 in 23 minutes beside two flow runs; the commits after it change only the top's ECO script back to run 26's and documents.
- Not run: the hand-off of run 27's layout, and the stricter antenna deck on run 26.
