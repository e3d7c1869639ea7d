Runs 38 and 39: two clean runs of commit a4ae96a, and release 1.1's clock wires
===============================================================================

Runs 38 and 39 are the two clean runs that release 1.2.1 asks for, made from commit a4ae96a (the repeatable ECO and its passes on every endpoint, run record 37). Each started from its own clean clone with an empty build folder, ``make signoff PNR_THREADS=8``, run 38 with ``SIGNOFF_FLAGS=--record``, both side by side from 06:34 UTC on 2026-12-28; run 38 ended at 09:52 and run 39 at 09:58. Both exited 2. Release 1.2.1 was not made from them.

What passed
-----------

- ``ddc_channel``: SIGNOFF PASS in both runs, 29 checks in run 38 and 30 in run 39 (the record check, which run 38 writes and run 39 compares), figures equal to run 36's.
- The start database: ``start_checksums.txt`` equal to run 34's in both runs, and ``cones.tcl`` with MD5 sum 3c594cd… in both. The edit stage's database ``7_1_edit.odb`` equal to run 37's two builds.
- The final netlist, DEF and database of the ECO in both runs equal to run 37's two builds: ``6_final.v`` 16158bca26cc3763bf56161e964c9580, ``6_final.def`` 1e28ca4144176e78ff98f8e353eeef02, ``6_final.odb`` f338746e89094942995fe1365bdd09c8. Two clean runs and two ECO-only builds, four in all, gave the same layout.
- ``weever_ddc_eco``: SIGNOFF PASS in both runs, 31 checks in run 38 and 32 in run 39, whose record check compared its figures with run 36's committed rows and passed. The sign-off figures of the two runs are identical apart from the simulation times.
- Every project check but one: flat timing (+0.089 ns setup, +0.040 ns hold), hold cells 1.88% of standard-cell area, both scan checks, channels, TopMetal2 spacing, reset, gating equivalence, ``PPS_PERIOD`` wrap, the hold report, worst paths and the cell-kinds report (19,639 top cells).

The excerpts are in ``runs/signoff/weever_ddc_eco_run38.txt``, ``weever_ddc_eco_run39.txt``, ``ddc_channel_run38.txt``, ``ddc_channel_run39.txt``, ``project_checks_run38.txt`` and ``project_checks_run39.txt``. Run 38's ``--record`` rows were not committed: ``runs/signoff.csv`` keeps run 36's rows, against which run 39 compared.

The ECO's figures in run 38, against release 1.1 (from sign-off's report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 36 (release 1.2)
   * - Setup, worst (func, slow)
     - +0.517 ns
     - +0.665 ns
   * - Hold, worst
     - +0.0555 ns (shift, fast; func +0.0569 ns)
     - +0.059 ns
   * - Cells added, removed, resized, moved
     - 698, 316, 13, 0
     - 685, 316, 13, 0
   * - Nets rerouted
     - 2,046
     - 1,902
   * - Placed top cells, cell area
     - 19,639, 317,752 um2
     - 19,618, 317,504 um2
   * - Power (typical)
     - 64.747 mW
     - 64.73 mW
   * - Flat timing setup, hold
     - +0.089 ns, +0.040 ns
     - as sign-off
   * - Frozen checks
     - 7 of 7
     - 7 of 7

What failed
-----------

The project's clock check (``checks/clock_tree.py``) failed in both runs at one pin, at slow in both modes: the clock-path slew at ``clktap_leg_upper/A``, the input of the upper leg's tap buffer, was 0.518 ns against the limit of 0.5 ns. In run 36 the worst clock-path slew of the design was 0.302 ns.

The net is ``clktrunk_clktap_leg_upper_0_clock``, release 1.1's trunk from a ``sg13g2_buf_16`` to the tap buffer. The ECO does not change its pins, and it is in none of the stage's lists of nets to route again. Its wire changed at the edit stage's detailed route and again in the func pass: the detailed router rips up and routes again every net in a window with a violation, and routed this trunk on lower, more resistive layers. A comparison of the clock nets of release 1.1's final DEF with the ECO's (``checks/eco_clock_wires.py``, new, below) found 38 of the 801 clock nets with unchanged pins rerouted in run 38 (35 in run 36's layout, where the slews stayed within the limit), besides the 15 clock nets whose sinks the ECO changes.

A trial that set the dont-touch flag on every clock net with unchanged pins during the routes still saw 28 of them rerouted: the detailed router does not read the flag. That change was not kept.

Keeping release 1.1's clock wires: trials
-----------------------------------------

``checks/eco_clock_wires.py`` (new) compares every clock net of release 1.1's final DEF whose connections are unchanged with the ECO's final DEF, wire for wire, and fails on any that differs; ``make check-eco-clock-wires`` runs it, and it is one of the project's checks in ``make signoff``. Its self-test case, a trunk moved to lower layers beside an untouched leaf and a rerouted data net, fails as planted. On run 38's and run 36's final DEF files it fails with 38 and 35 clock nets rerouted, and on a missing file it fails as unable to run.

Several ways of keeping the wires through the ECO's detailed routes were tried on run 37's database after the edit stage's global route (1,137 nets to route again, 786 clock nets with unchanged pins, 801 clock nets in all). The first two are not in the flow:

- The dont-touch flag on each clock net with unchanged pins: 28 were still rerouted. The detailed router does not read the flag.
- Each such clock net made a special net for the whole route, with special wires copying every shape of its wire: the segments and vias from the path iterator, and the router's patches, which the iterator leaves out and which were decoded from the wire's code (2,292 patches on the 801 clock nets, as many as the DEF has). The router reads route guides for every net, so they were dropped (with them it stopped with DRT-0218). It then left violations that it could not clear: 120 after 15 iterations, where the flow's own route reaches none after seven, and in a second trial 146 after six iterations, 124 of them shorts and spacing on Metal2 between the kept clock nets (46 nets, 25 leaves and 21 above the leaves) and new or rerouted signal nets. At the end of its run the router stopped with DRT-0300 (preferred access point not found).

The others put the wires back after the route. Each clock net that the route moved gets its wire back from a copy taken before the route (made on a scratch net and detached from it, so that the router, which reads wires through their nets, does not see it), and the nets whose wires come closer to it than 0.19 um on a layer that it uses lose their wires and are routed again (Metal2 to Metal5 keep 0.21 um at least, so a neighbour at a legal distance is not taken; a first trial with 0.3 um took 858 nets, other clock nets among them, and was stopped). The stage stops if a copy put back differs in its code from the wire before the route.

- Put back only: the route moved 28 clock nets, and after each put-back the router, routing 400, 309 and 293 nets again in three rounds, moved 29 clock nets again, the same ones each time.
- Put back and held as special nets during the rounds, with their wires left on them: the router still moved them (the upper leg's trunk came out with a 7.7 um jog down to Metal3).
- Put back and held as special nets with their wires detached from them (commits dda17ff and ce94204): the stage's own count found no held net moved, and after the second round no clock net moved. An ECO-only build from run 37's start database with commit dda17ff (run 40) stopped in the edit stage's antenna round with a clock net left without wires: the held nets had lost their route guides; commit ce94204 gives them back. Its ECO-only build (run 41) then saw each later route (the antenna round's and the func pass's) move the same 28 clock nets again, and was stopped. The stage's own lines from those builds (run 40 stopped itself, run 41 was stopped by hand)::

     ECO round 0 after the route: 28 of 786 kept clock nets moved
     ECO round 1 after the route: 1 of 786 kept clock nets moved
     ECO round 2 after the route: 0 of 786 kept clock nets moved
     ECO round 0 after the route: 28 of 796 kept clock nets moved
     ECO round 1 after the route: 0 of 796 kept clock nets moved
     Error: edit.tcl, 527 1 nets left without wires: clknet_leaf_57_clktap_leg_clock

  and, with route guides given back, in the antenna round and again in the func pass::

     ECO round 0 after the route: 28 of 796 kept clock nets moved
     ECO round 0 after the route: 28 of 798 kept clock nets moved

- Put back and held by routing obstructions on each shape of the held wires from Metal2 up, the wires detached: after three rounds no clock net was moved.

A count of overlaps, by a trial script that is not in the repository, between the put-back clock wires and the wires of every other net on the same layer (each wire's segments, vias as their outline on both metal layers, and patches) then showed the put-back layouts to be wrong. Release 1.1's final database gives 2 overlaps, both on Metal5 where a via's outline exceeds its top shape; the edit stage's database after the put-back with special nets gives 275 overlaps between 66 pairs of nets, and the one with obstructions 1,278 between 214 pairs, for example 12.9 um of ``eco_slew_drive_net10909`` on Metal2 over ``clknet_4_5__leaf_hclk_root``. The router had routed other nets through the put-back wires and reported no violation. The logs show why this is likely: in one OpenROAD session the detailed router reads the design once, at its first run (DRT-0150, "Reading design", appears once in each stage's log), and later runs re-read only the route guides, so special wires, obstructions and wires put back through the database after the first run are not seen by it. One more trial read the obstruction trial's database (put-back wires and shorts) in a session of its own, so that the router read the put-back wires as routes, took the wires off the 3,515 nets that came closer than 0.19 um to any clock wire on a layer that it uses, and routed them: the router cleared every violation (11,079 after its first iteration, none after its fifth) by moving 48 clock nets, the upper leg's trunk ``clktap_leg_clock`` among them. Putting the wires back is therefore not enough by itself; the router moves a clock net that takes part in a violation. What is left to try is a hold that the router reads at the start of a session of its own (the held clock nets' shapes as obstructions or special wires from the first read, the wires detached), with the overlap count above as the test that each trial must pass before a build.

Commits dda17ff and ce94204 built layouts with shorts and must not be used; the put-back was taken out of the flow again in the commit after them, so the ECO is built as commit a4ae96a builds it, with release 1.1's clock nets rerouted where the router moves them.

Not run or not checked
----------------------

- ``signoff run --release`` and ``make handoff`` were not run on runs 38 and 39, since their layout misses a project check.
- The trials ran on the edit stage's first route, and the two ECO-only builds (runs 40 and 41) stopped in their first stages; no ECO with a put-back has been built through to sign-off. Two clean runs started from commits dda17ff and ce94204 were stopped by hand in their first hour, before the ECO, once each commit was found wrong; they decided nothing.
- The clock-path slews of the other 37 rerouted clock nets were not listed one by one; the clock check found no other pin over the limit.
