Run 37: the ECO built twice from one start, and its timing against sign-off's
=============================================================================

Release 1.2 did not repeat. A rebuild of commit c4a1bd5 (documents only after release 1.2's commit be8d7fc) from a clean checkout with an empty build folder, ``make signoff PNR_THREADS=8`` from 03:43 to 05:56 UTC on 2026-12-28, exited 2. Its partition and its start database were run 36's (``start_checksums.txt`` equal to run 34's), its cone step wrote the same ``cones.tcl`` and its edit stage gave run 36's counts, yet from there its figures parted from run 36's: setup at slow +0.687 ns before the first pass (run 36: +0.689), 12 strong drivers and 131 rerouted nets in the func pass (11 and 129), 686 cells added (685), 1,936 nets rerouted (1,902), final setup +0.625 ns (+0.665) and 19,616 placed top cells (19,618). Sign-off failed the ECO's top on slack:

- hold at fast in func -0.020 ns, ``u_event_coder.u_packer.accumulator[94]`` Q to ``accumulator[95]/SCD``, a scan hop between a ``clktap_leg`` leaf and a ``clktap_leg_upper`` leaf (3 endpoints, -0.044 ns in all);
- hold at fast in shift -0.042 ns, ``u_packet_buffer.u_reader.read_gray[1]`` to ``g_pointer_sync[1].u_read_sync.stage[0]/D`` (7 endpoints, -0.115 ns in all);

and ``checks/flat_timing.py`` failed with -0.020 and -0.041 ns. The stage's own figures after its last pass read -0.004 ns in func and -0.006 ns in shift at fast, and it went on. That rebuild's build folder is not on this machine, so its databases were not compared here; its figures are those of its logs. Run 37 finds why the ECO did not repeat and why the stage passed what sign-off failed, in builds of the ECO stage alone from run 36's start database (the top's ``6_final.odb``, identical to run 34's) at eight threads, with ``ECO_CHECKPOINTS`` writing each step's database, DEF and netlist.

Why the builds parted
---------------------

Two builds with release 1.2's scripts (commit c4a1bd5, checkpoints added), run side by side from the same start database and the same ``cones.tcl``, compared step by step:

.. code-block:: text

   step                     database   DEF    netlist
   01 cones copied          same       same   same
   02 sweep                 DIFF       same   same
   03 seeded                DIFF       same   same
   04 placed                DIFF       same   same
   05 scan                  DIFF       same   same
   06 clock                 DIFF       same   same
   07 repair_design         DIFF       DIFF   DIFF
   08 repair_timing onward  DIFF       DIFF   DIFF

The first step whose output differs is the sweep, which removes the 322 gates and 316 nets that the moved data pins leave driving nothing. Its database differs while its DEF and netlist, which name the same cells and nets in the same places, are equal. The sweep sorted the nets to visit, and the nets to destroy, with ``lsort`` on the Tcl objects themselves, and OpenDB's Tcl objects are named by their memory address (``_<address>_p_odb__dbNet``), which changes from one run to the next. The cells and nets were therefore destroyed in a different order in each run. The database keeps freed places in the order they were freed and hands them to the next cells and nets that are made, so from the sweep on the two databases list their objects in different orders. ``repair_design`` walks the nets in that order: in the two builds its netlists held the same number of cells of each master (19,576 instances) but named and listed the new nets differently (499 lines of ``diff`` output), and every later step differs.

The fix (commit a4ae96a, ``flow/weever_ddc_eco/edit.tcl``) sorts the objects by name, which is the same in every run. ``route_detailed`` in ``flow/weever_ddc_eco/common.tcl`` sorted the nets of a DRT-1231 retry the same way and now sorts them by name too. No other ``lsort`` of the ECO's scripts sorts objects, and ``cones.py`` writes the same ``cones.tcl`` from the same input (two ``PYTHONHASHSEED`` values in the failing rebuild).

With the fix, two builds from the same start were identical at all 50 checkpoints of the edit stage, the three repair passes and their rounds (database, DEF and netlist each), and in their final netlist, DEF and database; their parasitics differ only in the date line of each SPEF file. No cause inside a tool was found: the detailed router, global router, placer and resizer gave identical databases at eight threads on identical inputs, with the two builds running at the same time as each other and as two full runs.

Why the stage passed what sign-off failed
-----------------------------------------

Two differences, both in the repair passes of release 1.2's stage:

- Parasitics. The stage extracted with the kit's rules and took resistance and capacitance 11% up at slow and down at fast. Sign-off extracts the same nominal parasitics (the stage's typical SPEF of run 36 is byte for byte sign-off's but for its date line) and then scales the capacitance alone: its slow and fast SPEF files of run 36 carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` with ``*R_UNIT 1 OHM``. At fast the stage's wires were 11% less resistive than sign-off's, so data arrived early by less and the capture clock arrived later by less than sign-off sees: run 36's stage read +0.102 ns of hold at fast in func where sign-off read +0.095 ns, and the failing rebuild's stage -0.004 ns where sign-off read -0.020 ns.
- Endpoints. The passes judged only the register and macro inputs on nets that the ECO changed and the registers on leaves that gained a sink. Both misses of the failing rebuild were on endpoints that the ECO did not touch: a change of the copied cones' wires or of the leaves' loads moved hold by a few picoseconds on neighbouring paths with little margin (run 36's worst hold, +0.059 ns, is in shift at fast).

The passes now (commit a4ae96a, ``flow/weever_ddc_eco/repair.tcl`` and ``common.tcl``):

- extract as sign-off does: the kit's rules at nominal, capacitance times 1.12 at slow and 0.88 at fast, resistance as extracted, and the typical corner as well;
- judge every register data, scan and enable pin and every macro and partition input of the top (11,140 pins), in the pass's mode at all three corners, and every path end, the output ports included, by each corner's worst slack;
- give each endpoint within 0.05 ns of a hold miss, with 1.5 ns of setup to spare, a delay cell at its pin, placed in free sites beside it with every existing cell locked, and stop if an endpoint misses hold without that setup;
- after routing the changes, extract again and judge every endpoint; a round that leaves a miss is followed by another, and a miss after the third round stops the stage;
- and a closing check, ``flow/weever_ddc_eco/check.tcl``, times the last pass's database in func and in shift at all three corners and stops the build on any endpoint short of setup or hold.

The stage's timing on sign-off's parasitics equals sign-off's. On run 36's final ECO database the closing check read, against run 36's sign-off:

.. code-block:: text

   mode   corner  check setup  sign-off setup  check hold  sign-off hold
   func   slow       +0.665       +0.665         +0.346       +0.346
   func   typ        +1.909       +1.879         +0.193       +0.193
   func   fast       +1.892       +1.892         +0.095       +0.095
   shift  slow       +7.823       +7.836         +0.308       +0.308
   shift  typ        +8.165       +8.199         +0.193       +0.193
   shift  fast       +8.327       +8.361         +0.059       +0.059

Hold is equal to the picosecond at every mode and corner, and the stage needs no margin for it. Setup at typical and in shift reads up to 0.034 ns worse than sign-off; the difference was not traced, and it lies on the safe side. With sign-off's extraction the check passes on run 36's database, as sign-off did.

``make check-eco-timing-bad`` gives the closing check the func constraints with 0.35 ns of hold uncertainty on every clock (``checks/eco_timing_bad.sdc``). On run 36's database it stopped, as it must, with 3,701 misses (worst hold -0.205 ns at fast).

Builds
------

The two builds with the scripts of commit a4ae96a ran side by side from 06:08 to 07:18 UTC, the second half of it beside two full ``make signoff`` runs (runs 38 and 39), at eight threads each. Both gave, step for step:

.. code-block:: text

   EDIT 34 flops and 449 gates added, 34 data pins moved
   SWEEP 322 cells removed (6 diodes), 316 nets removed
   PLACE 483 new cells legalised, median move 15.4 um, 90% within 31.6 um, largest 67.0 um
   ECO 1137 nets to route again (edit), 9 after its antenna round
   func pass, before:  slow setup +0.488  fast hold +0.081 ns
   func round 0: 10 strong drivers, no delay cell, 124 + 9 nets rerouted
     after routing:    fast hold -0.028 ns, 3 endpoints short (difference[15], accumulator[25], accumulator[95] SCD)
   func round 1: 3 delay cells, 6 nets rerouted
     after routing:    slow setup +0.517, typ hold +0.195, fast hold +0.057 ns
   shift pass, before: fast hold -0.051 ns (read pointer synchronizers, g_pointer_sync[1] worst)
   shift round 0: 11 delay cells, 22 nets rerouted
     after routing:    slow setup +7.820, fast hold +0.055 ns
   last func pass: nothing to mend; 6 swept diodes replaced by fill
   closing check:  func  slow +0.517/+0.325  typ +1.908/+0.195  fast +1.892/+0.057 (setup/hold)
                   shift slow +7.820/+0.325  typ +8.162/+0.195  fast +8.325/+0.055
                   11,140 endpoints in each mode, no miss
   6_final.v   16158bca26cc3763bf56161e964c9580
   6_final.def 1e28ca4144176e78ff98f8e353eeef02
   6_final.odb f338746e89094942995fe1365bdd09c8

The misses that the new passes found and mended are those of the failing rebuild: ``accumulator[95]/SCD`` in func, after the func pass's strong drivers sped up the scan hop into it, and the read pointer synchronizers' first stages in shift. With release 1.2's passes neither would have been judged. The 14 delay cells (``sg13g2_dlygate4sd3_1``) stand 4.3 to 17.1 um from the register that they feed, origin to origin, and no existing cell moved. The edit stage gives run 36's counts; from the sweep's new order on, the design differs from run 36's, and its setup at slow is +0.517 ns against run 36's +0.665 ns.

Not run or not checked
----------------------

- The failing rebuild's own databases were not available; its figures come from its logs.
- The first pair of builds, with release 1.2's sort, was stopped after the edit stage's global route, once the steps that differ were known. A second pair with the fixed sort and release 1.2's passes was identical at all 12 checkpoints through the edit stage's global route and was stopped there for the pair with the new passes.
- The source of the setup difference at typical and in shift between the closing check and sign-off (at most 0.034 ns, pessimistic) was not traced.
