Run 45: release 1.1's clock wires held as FIXED paths through the ECO's detailed routes
=======================================================================================

Run record 42 left release 1.1's clock wires open: the ECO's detailed routes moved 30 clock nets whose pins the ECO does not change, and ``checks/eco_clock_wires.py`` failed. This record gives the cause found for the stalls of the earlier holds, the change in the flow (commit 0d9d0cc) and run 45, an ECO-only build of the edit stage with it. No clean run of commit 0d9d0cc has been made, so release 1.2.1 is still not made.

Trials on run 44's edit-stage database
--------------------------------------

These trials used run 44's ``7_1_edit.odb`` and trial scripts that are not in the repository.

- The 30 clock nets were all moved in the edit stage. The databases after the edit stage and after each repair pass fail the check on the same 30 nets.
- The 30 nets were given back their release 1.1 wires, taken from release 1.1's final DEF, and the router's own check (``drt::check_drc``) was run on the whole block. It found 158 violations: 147 shorts, 10 Metal2 spacing violations and 1 cut short. All 158 were between a put-back clock wire and a signal net, 130 of them on Metal2. 59 signal nets were involved, 51 of them nets that the ECO routes again.
- Those 59 nets lost their wires and were routed again in a session of their own. With the clock nets as plain routed nets, the router moved 27 of the 30 again.
- With the 30 clock wires coded as FIXED paths, the router moved none of them, and it moved one clock net that was not held. After four iterations it still had 102 violations: 81 shorts and 21 Metal2 spacing violations. Nearly all of them were a via landing of about 0.2 by 0.29 um at a new cell's pin (nets ``eco_net_n*`` and ``eco_q_*`` and the repair's buffers), on a held Metal2 clock wire. The kit's pins are on Metal1, and a pin under a vertical Metal2 wire cannot be reached while that wire stays.

So a FIXED path keeps a wire from being ripped up. The stall of run 43's special-wire hold most likely came, in the main, from new cells with pins under the held wires, because run 43's blockages covered placement only in the edit stage's first legalisation. This was not proved for run 43 itself.

The change (commit 0d9d0cc)
---------------------------

- Held nets. A held net is a clock net whose wires read word for word as in release 1.1's DEF. The edit stage writes that DEF as ``7_0_start.def`` before it changes anything. The held nets are named once in each session. A held net whose pins change is no longer held.
- FIXED before each route. Before each detailed route, every held net gets FIXED paths, and after the route it gets ROUTED paths again. The wire is coded again code for code by the database's wire decoder and encoder, with its junctions kept. The copy is compared with the wire code by code, and the stage stops if they differ or if a held wire has the wrong type at either point.
- Blockages. While cells are legalised, in the edit stage's placement and in every later legalisation, each Metal2 shape of a held wire is a placement blockage grown by 0.4 um on each side: 13,464 blockages at the start. The blockages are removed again after the legalisation.
- Wires put back. The global router's antenna repair and its incremental route took the wires off held nets: three of them in the edit stage's first antenna round, one in ``repair_antennas`` and two in ``global_route -end_incremental``. Once the detailed router has read a net as FIXED, it does not route that net again in the same session. So the stage keeps a copy of each held wire, taken when the session first names the nets, and gives it back to any held net that lost its wires before the route. The copies are deleted before the database is written.

The first version of the change coded the wires again from their DEF words, which drops the junctions. It lost the same three nets. A second version kept the junctions and still lost them, so the missing junctions were not the cause.

Run 45: the edit stage with commit 0d9d0cc's flow
-------------------------------------------------

Run 45 was ``make edit-eco PNR_THREADS=8`` in a clone of the change, run from 06:15 to 06:33 UTC on 2026-12-29. It started from run 42's build up to the ECO's start. ``start_checksums.txt`` equals run 34's (768c7e8f…, 39e9ccf4…, e0e3ca3d…).

- The edit repeated run 42 up to placement: 34 flops and 449 gates added, and 322 cells removed. With the blockages, the 483 new cells were legalised with a median move of 16.9 um (run 42: 15.4 um), 90% of them within 35.6 um, and the largest move was 138.3 um. 1,142 nets were routed again (run 42: 1,137).
- The first detailed route had 784 held clock nets FIXED. It went from 4,080 violations through 1,145, 185 and 22 to 2, stayed at 2 for 12 iterations, and ended with 0 violations after 18 iterations.
- Antenna round 0 had 11 violations and put in 15 diodes. Three held nets were given back their wires, 14 nets were routed again, and the route ended with 0 violations. Round 1 had 1 violation, 1 net was routed again, and the route ended with 0 violations. 0 antenna violations were left.
- ``checks/eco_clock_wires.py`` on the edit stage's database, written out as DEF, passed: 801 clock nets of the start, 784 kept with their wires, 17 with changed sinks, none rerouted.

At 09:22 the same clone went on with ``make signoff PNR_THREADS=6`` from the edit stage's database, through the repair passes, the closing check, the finish stage and sign-off. By 09:43 the results were these:

- In every repair pass and antenna round, all 784 held nets kept their wires. No held net was given back a wire after the edit stage, and every detailed route ended with its violation report empty.
- The closing check (``check.txt``) found every one of the 11,140 endpoints meeting setup and hold in both modes. In func, the worst setup was +0.384 ns at slow (run 42: +0.507 ns), and the worst hold was +0.077 ns at fast. In shift, the worst hold was +0.062 ns at fast (run 42: +0.0565 ns).
- ``checks/eco_clock_wires.py`` on the final DEF passed: 801 clock nets of the start, 784 kept with their wires, 17 with changed sinks, none rerouted.
- ``ddc_channel``: SIGNOFF PASS, 29 checks passed.
- The MD5 sums of the final netlist and DEF were d8b9c9fb60a6b9ebb622244805d89870 (``6_final.v``) and 112f9cc2f5a4f55f2251525e2d14f523 (``6_final.def``).

The sign-off of ``weever_ddc_eco`` and the other project checks were still running when the session stopped. Their results are not known, and this record does not claim them.

Not run or not checked
----------------------

- No clean run of commit 0d9d0cc. Two were started at 09:22 and stopped at 09:23, because they could not finish before the end of the session. Items 3 and 4 of release 1.2.1 (two clean runs, ``--release`` and hand-off) are not done.
- Sign-off of the ECO's top and the project checks other than ``checks/eco_clock_wires.py`` on run 45's layout did not finish. Cells added and nets rerouted were not counted. The blockages change where the new cells stand: setup at slow fell from +0.507 to +0.384 ns.
- Each held net without wires gets its copy back without a check of the space around it. The router's report after the route is the check on that.
