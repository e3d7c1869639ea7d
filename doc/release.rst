Weever-DDC release 1.0
======================

Release 1.0 is to be the block ``weever_ddc`` with its channel partition ``ddc_channel``, in IHP SG13G2 at 100 MHz, built and signed off from one commit by ``make signoff`` from a clean checkout, checked with ``signoff run --release`` on both levels, and handed off with ``make handoff``. It has not been made yet. At commit 85cdf93 the partition is signed off and passes the release check, and the top does not, because its flow at that commit has not been run to the end, so the hand-off has not been made from it either. This note gives what is ready and what is missing. The RTL is frozen at commit 4a270f9.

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

The figures of the partition are from run 19, ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` from a clean checkout of commit 85cdf93, and the release check on the same results. Those of the top are from run 14 (commit 409b780), the last run that finished it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddc_channel`` (run 19)
     - ``weever_ddc`` (run 14)
   * - Sign-off
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS, 30 checks with the record check
     - SIGNOFF PASS, 30 checks, on commit 409b780
   * - Setup, worst of every mode and corner
     - +0.139 ns
     - +0.374 ns
   * - Hold, worst of every mode and corner
     - +0.100 ns
     - +0.083 ns
   * - Power (workload activity)
     - 13.70 mW
     - 78.61 mW
   * - Static IR drop
     - 0.044%
     - 0.180%
   * - Die area
     - 820,018 um2
     - 6,732,178 um2
   * - Placed cells other than fill and macros
     - 20,850
     - 19,632

The flat checks across both levels (timing, clock tree, hold report, scan shift) last ran on run 14's layout, and the hand-off ran on run 14's layout in development only.

Known weaknesses
----------------

- The top at commit 85cdf93 has not been signed off. Run 19 stopped in the ECO's incremental detailed routing, which stood at 92 violations and made no progress for 18 minutes.
- The top's ECO gives 30 to 50 nets a strong driver in each pass, most of them partition output pins, although the wire estimates now match extraction.
- The top of run 14 has a 0.812 ns clock edge at four rd_clk leaf buffers, over the 0.5 ns clock-path limit that the SDC now sets, and a notch pin row 1.58 um inside the outline. Both are fixed in the scripts of commit 85cdf93 (rows C1 and C7 of Weever-DDC design review) but not in a finished layout.
- The widest channel between partitions is 39.84 um against 40 um.
- The stricter antenna deck was run by hand on runs 12 and 14 only.
- The placed count, about 103,000 cells, is above the requirements' "about 86,000". The plan gives the difference by kind.

What was run and what was not
-----------------------------

- Run 19 (commit 85cdf93): the partition to GDS, ``signoff run --record`` and ``signoff run --release`` on it, both passing. The top through global and detailed routing and into its ECO, where it was stopped.
- Not run at commit 85cdf93: the top's sign-off, the top's ``--release``, the project's checks on a finished layout, ``make handoff`` and ``make signoff`` without ``--record``.
- CI (``make ci``) passed on commit 79fcc4c, which holds the same flow scripts.
