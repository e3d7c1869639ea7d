Weever-DDC test plan
====================

Weever-DDC is verified at its top ports by one self-checking testbench, written from Weever-DDC interface. The testbench drives ``weever_ddc`` as the ADC, the AHB-Lite master, the readout controller and the tester would, and checks every word, response and pulse that comes back. The channel partition has no bench of its own. It is tested where it stands, as ``u_chan0`` to ``u_chan3``, and the partition's sign-off configuration runs release 1.2's bench on release 1.2's top RTL, as the top's release 1.2 configuration does (section Release 1.2 tests). Only the partition's own RTL comes from the committed files.

Expected data come from the bit-exact reference model. ``model/gen_cases.py`` builds each case with ``model/weever_ddc.py`` and writes the ADC vectors, the register writes, the coded event bodies and the expected trigger cycles into ``tests/cases``. For events of zero data the model gives only the coded body, since every sample then codes to the same bits.

Testbench
---------

The bench is ``tb/weever_ddc_tb.sv`` with its tests in ``tb/weever_ddc_tb_tests.svh``. A run is chosen with ``+test=NAME`` and, where it draws random values, ``+seed=N``. It ends with ``BENCH PASS`` or with a ``BENCH FAIL`` line for each error, and a watchdog ends a run that hangs (2 ms of simulated time, 4 ms for ``sweep_pointer``).

.. list-table::
   :header-rows: 1

   * - Part
     - Behavior
   * - Clocks
     - ``smp_clk`` at 10 ns, ``hclk`` near 20 ns and ``rd_clk`` near 12.5 ns, each with its own start offset. Most runs detune ``hclk`` and ``rd_clk`` by up to 0.15 ns, so that the asynchronous edges slide across each other. ``scan_clk`` runs at 40 ns in scan mode only.
   * - ADC
     - One pair per cycle, changed 2 ns after the rising edge of ``smp_clk``. Pairs are counted from the release of ``smp_rst_n`` as the specification numbers them, and come from a case file, a repeated pattern or random noise.
   * - AHB-Lite master
     - One transfer at a time, driven 2 ns after the ``hclk`` edge. It checks the two-cycle ERROR response and gives up on a transfer after 400 wait states. A transfer can be placed at a chosen ``hclk`` edge, so that its request reaches ``smp_clk`` in a planned cycle.
   * - Readout sink
     - ``rd_ready`` always high, random, in long stalls, or low. Each word taken is compared with the next expected word, including ``rd_last``.
   * - Reset tasks
     - Start with all three resets, each reset alone for a set time, all three together for three ``hclk`` cycles, and the abort or loss that each reset implies for the expected words.

Some checks run in every cycle of every run, whatever the test does:

- every readout word matches the expected word in value and order, and none is left over at the end;
- once ``rd_valid`` is high, ``rd_data`` and ``rd_last`` hold until the transfer, unless a reset withdraws the word;
- ``rd_valid`` is low while ``rd_rst_n`` is low and from 45 ns after ``smp_rst_n`` falls, and ``rd_data`` is known while ``rd_valid`` is high;
- ``trig_out`` is known after reset and never high in two cycles running;
- after ``hresetn``, the AHB response is known in every cycle, and ``hrdata`` holds across every ``hclk`` edge at which the slave stays in a wait state.

The last rule goes beyond AHB-Lite, which reads ``hrdata`` only in the last cycle of a read. Weever-DDC interface states it in section Register map, so that an interconnect or bus monitor that samples ``hrdata`` early sees no change before the response.

Runs
----

The runs are listed in the bench entry of each design file. Release 1.1's top runs the twelve below. The partition and release 1.2's top run the same twelve from the patched bench, with release 1.2's tests chained onto four of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - The 4 x 2,048 event from the model's noise and pulse case, with every trigger cycle, the header, the time stamp and every coded word. Prints ``FIGURE event_cycles`` (ring freeze to the last word at the port) and ``FIGURE trigger_latency``.
   * - ``regs``
     - Reset values of every register, read-back of each register type, unmapped and read-only addresses, size and alignment errors, refused table, coefficient and threshold writes, IDLE and BUSY transfers, ``hready`` low, the pps counters, a pulse already high at the release, and ``SECONDS`` written in every cycle around a pps edge. Requests placed in one cycle: a software trigger with a coincidence, and a coincidence with a ``CHAN_CTRL`` write. ``POST_TRIG`` of 0 and 1024, and a ``POST_TRIG`` write during the count.
   * - ``events``
     - Triggers in the first accesses after reset, four short events queued while the readout stalls, a trigger with the queue full, a header-only event, a trigger storm on every fourth cycle, and each channel's envelope at and one above ``THRESH`` and saturated.
   * - ``reload``
     - A channel disabled, reloaded and enabled while the sequencer is armed, with refused writes during an event, against the model's rings.
   * - ``incompressible``
     - An event of noise that codes to about 59 bits a sample, read out through long stalls, so that the packet buffer's flow control holds the ring reads.
   * - ``resets_alone``
     - Each reset alone in mid-traffic, see the reset table below.
   * - ``resets_all +seed=1``, ``resets_all +seed=2``
     - All three resets together at their minimum length from random points of an event, three times a run, see below.
   * - ``sweep_bridge``
     - ``smp_rst_n`` stepped across a bridge read, ``hresetn`` across a bridge write and a bridge read, and a pps edge across the release of ``smp_rst_n``.
   * - ``sweep_pointer``
     - ``smp_rst_n`` and ``rd_rst_n`` stepped across the packet buffer's pointer crossings during a readout, then across the end of header-only events, where the end-address queue's counts cross.
   * - ``phase +seed=3``
     - ``smp_rst_n`` released at random phases of ``smp_clk``, then the model's pulse event, so that pair 0 and the channels' common decimator phase are checked from the trigger cycles and the coded rings.
   * - ``scan_reset``
     - Resets in scan mode, a few shift cycles, then register access and a header-only event on ``scan_clk`` alone, and a return to functional mode.

Resets
------

Weever-DDC interface gives each reset's effect alone and its minimum length of 60 ns. The table maps every reset case of Weever-DDC plan, section Verification and sign-off, to the run that covers it and the check that decides it.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check
   * - ``smp_rst_n`` alone in mid-traffic
     - ``resets_alone``
     - Asserted after the 100th word of a four-channel event has been taken. An access during the reset ends with ERROR, the configuration reads back its reset values, the abort word closes the event, and the next event is whole with a correct time stamp.
   * - ``rd_rst_n`` alone in mid-traffic
     - ``resets_alone``
     - Asserted with about 200 words waiting in the packet buffer. The event is lost without an abort word, ``CHAN_CTRL`` and ``EVENT_COUNT`` keep their values, the sequencer returns to idle, and the next event is whole.
   * - ``hresetn`` alone in mid-traffic
     - ``resets_alone``, ``sweep_bridge``
     - During a bridge write, the write is either done whole or not at all, and the other registers keep their values. During an event's readout, the event arrives whole and ``POST_TRIG`` is kept. The AHB outputs read idle (``hreadyout`` high, ``hresp`` low) during the reset.
   * - Access in the first cycle after ``smp_rst_n``
     - ``resets_alone``, ``phase``, ``regs``, ``events``
     - A register read with its address phase in the ``hclk`` cycle of the release ends with ERROR. The ADC pair at the first falling edge after the synchronizer's release is pair 0, which ``phase`` checks from the trigger cycles and the rings at random release phases. A pps pulse already high at the release is not counted, and software triggers in the first accesses after the release are dropped and counted.
   * - Access in the first cycle after ``rd_rst_n``
     - ``resets_alone``, ``sweep_pointer``
     - ``rd_ready`` is high from the first ``rd_clk`` cycle after the release, and no word may arrive until the next event (the sink fails on any word it does not expect).
   * - Access in the first cycle after ``hresetn``
     - ``resets_alone``, ``sweep_bridge``, ``resets_all``
     - A transfer with its address phase in the first ``hclk`` cycle after the release is taken: ``ID`` reads its value, ``BRIDGE_STATUS`` reads 0, and a ``POST_TRIG`` write ends with ERROR and has no effect.
   * - ``smp_rst_n`` at 60 ns alone
     - ``sweep_bridge``, ``sweep_pointer``, ``resets_alone``, ``regs``
     - 34 pulses over a bridge read, 22 during readouts and event ends, and one while an access waits on the bridge (it ends with ERROR).
   * - ``rd_rst_n`` at 60 ns alone
     - ``sweep_pointer``, ``resets_alone``
     - 22 pulses during readouts and event ends, and one with a backlog in the buffer.
   * - ``hresetn`` at its minimum alone
     - ``sweep_bridge``, ``resets_alone``
     - Three ``hclk`` cycles (60.3 to 60.4 ns, since it is released at an ``hclk`` edge), 24 times over bridge transfers and twice in ``resets_alone``.
   * - All resets together at their minimum
     - ``resets_all +seed=1``, ``resets_all +seed=2``
     - All three asserted in one instant and held for three ``hclk`` cycles (60.0 to 60.5 ns). ``ID`` is read in the first cycle after the release, and every register reads its reset value. No abort word is sent (Weever-DDC interface, section Resets). Where the sink has taken part of an event, the bench still accepts one abort word, so the run does not check this rule there.
   * - All resets together from a random start state
     - ``resets_all +seed=1``, ``resets_all +seed=2``
     - The reset point is drawn anywhere in the post-trigger count, ring read or readout of an event, with a random channel mask, ``rd_ready`` mode and clock detuning, and with a bridge read waiting. In the second and third pass ``smp_rst_n`` or ``rd_rst_n`` is released up to 40 ns after the others. Sign-off's gate-level check also starts every run from three random states and from all ones.
   * - Reset in each cycle of the AHB bridge
     - ``sweep_bridge``
     - ``smp_rst_n`` at 34 points 3.1 ns apart over a bridge read, so that it meets each ``smp_clk`` cycle of the request and acknowledge crossings three times. An access that was waiting for more than three ``hclk`` cycles must end with ERROR, and an OKAY must carry the register's value. ``hresetn`` at two points in each of six ``hclk`` cycles over a bridge write and over a bridge read. The write is then done whole or not at all, the read changes nothing, and the next bridge read returns its own register, so no late acknowledge ends it.
   * - Reset in each cycle of the packet buffer's pointer crossings
     - ``sweep_pointer``
     - Ten resets, ``rd_rst_n`` and ``smp_rst_n`` in turn, at 0.3 to 37.2 ns after a word's transfer during a readout, while the write and read pointers move every cycle. Words taken before each reset must be right, each ``smp_rst_n`` must give the abort word, and the event after the last reset must be whole.
   * - Reset in each cycle of the end-address queue crossings
     - ``sweep_pointer``
     - Header-only events with all three clocks locked to a 100 ns frame, so that each event repeats to within one ``smp_clk`` cycle. 34 resets from 120 ns before ``rd_valid`` rises to 30 ns after, 4.5 ns apart, alternate between ``smp_rst_n`` and ``rd_rst_n``. This covers the queue push and its crossing to ``rd_clk``, the last words' write pointer, the pop and its crossing back. Each reset meets every cycle of these crossings at least once. Words taken before a reset must be right, an ``smp_rst_n`` after the first word must give the abort word, the sequencer must arm again, and the last event must be whole.
   * - Reset across the pps synchronizer
     - ``sweep_bridge``, ``regs``
     - A pps edge at 20 points 4 ns apart, from 20 ns before to 56 ns after the release of a 60 ns ``smp_rst_n``. ``SECONDS`` must read 0 while the pulse was high at the release and 1 for later edges, and change exactly once over the sweep. ``regs`` releases all resets with the pulse high.
   * - Reset crossings between domains
     - ``resets_all``, every run's start
     - Releases of ``smp_rst_n`` and ``rd_rst_n`` up to 40 ns apart in ``resets_all``, and the fixed order of ``hresetn``, ``rd_rst_n`` and ``smp_rst_n`` at every run's start.
   * - Resets in scan mode
     - ``scan_reset``
     - No control output unknown, ``rd_valid`` and ``trig_out`` low and the AHB outputs idle during and after the resets, before and after shift cycles.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch at least 85% and 70% of them. Lines and branches must each reach 90%. Both levels ran the locked bench for the table below. The partition now runs release 1.2's bench, and its figures with that bench are in section Release 1.2 tests.

The figures below come from ``signoff run CONFIG --only lock,design,bench,mutants,coverage`` at three threads. "Before" is the bench of commit 345463f: at the top a run on a clean export of that commit (lock left out, since the export has no lock copy beside it), and at the partition run 14's sign-off, whose bench and RTL are the same. "After" is the bench of commit 9064658.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Bar
     - Before
     - After
   * - ``weever_ddc``
     - runs passing
     - all
     - 12 of 12
     - 12 of 12
   * -
     - mutants caught, all
     - 85%
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * -
     - mutants caught, control
     - 70%
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * -
     - lines, branches
     - 90%
     - 750 of 750, 289 of 289
     - 750 of 750, 289 of 289
   * - ``ddc_channel``
     - runs passing
     - all
     - 12 of 12
     - 12 of 12
   * -
     - mutants caught, all
     - 85%
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * -
     - mutants caught, control
     - 70%
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * -
     - lines, branches
     - 90%
     - 207 of 207, 83 of 83
     - 207 of 207, 83 of 83

The twelve runs at the top now take about 12 s of simulation together, against 7.0 s before, and ``sweep_pointer`` is the longest at 3.5 s (2.0 ms simulated). The check took 15.3 minutes at the top and 16.9 minutes at the partition, each at three threads on a shared machine, most of it in the mutants' proofs and runs.

Survivors and equivalent mutants
--------------------------------

A survivor gets a better test where a port can show it. The mutants below change no port under the conditions that the specification sets, so no test can catch them. Sign-off could not prove them, because its proof lets every reset pulse be shorter than a clock cycle and because the top is large.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port can differ
   * - ``u_chan1.u_ring.read_returning`` never reset (channel ring read return)
     - The flop's input is ``macro_read``, which its own reset holds at 0. The partitions get the synchronized ``smp_rst_n``, which stays low for at least two ``smp_clk`` edges after the pin rises, so the flop takes 0 at the first edge of every reset, as it would with its reset. Where it still held a 1, the stray ring word would reach only the coder's sample register, which the coder reads only under a valid tag, and the same reset clears every tag.
   * - ``u_packet_buffer.g_queue_sync[1].u_read_sync.stage`` never reset (bit 1 of the end-address queue's read count in ``smp_clk``)
     - Without its reset the synchronizer shifts in the read side's count. ``smp_rst_n`` clears that count through the reset island within three ``rd_clk`` edges (37.5 ns), and three ``smp_clk`` edges later the stages hold zeros, before a 60 ns reset and the two-edge release have ended. The count feeds only the combinational ``queue_full`` term of arming, and ``CAPTURE_EN``, cleared by the same reset, keeps the sequencer unarmed until a bridge write sets it, which takes far longer.
   * - ``u_event_sequencer.issue`` stuck at 1 as the load enable of ``op_first``
     - ``op_first`` is then also loaded in read cycles that issue nothing. In those cycles ``op_valid`` is low, and the coder uses ``op_first`` only at the fourth tag stage together with the valid tag of the same op. The next op that issues loads ``op_first`` again before it is used.
   * - ``u_registers.g_coefficient[4].u_gate`` with its clock inverted (partition level)
     - The coefficient register then loads on the falling edge in the cycle of the write, half a cycle before the rising edge that loads it in the RTL. The filter may therefore use the new value for one output sooner, which Weever-DDC interface allows for an output computed while a coefficient is written, and a read-back two cycles after the access sees the same value either way.

The hrdata mutant that survived at the top (``u_ahb_slave.hrdata[28]`` inverted while the bridge waits) now fails every run on the ``hrdata`` rule of the testbench.

Release 1.2 tests
-----------------

Release 1.2 adds ``PPS_PERIOD``, ``STATUS`` bit 3 and a new ``ID`` (Weever-DDC interface, section Release 1.2 addition). Its bench is the locked bench with ``eco/tb.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``, and ``eco/model.patch`` gives the model the register, its ``STATUS`` bit and the new ``ID``. The model patch also adds the case ``full_scale`` to ``model/gen_cases.py``, and ``make eco-src`` runs the patched generator for that case alone, which writes its files into the copy's ``tests/cases``. Run in full, the patched generator writes the files of ``tests/cases`` unchanged. Sign-off runs the bench from the project's root, so ``full_scale`` reads its files from ``build/eco/src/tests/cases``, and the other tests read the committed ones.

The patch sets ``ID_VALUE`` to 0x5744_4302, which five of the twelve runs read, and leaves every release 1.1 test as it was. Sign-off allows twelve runs, so a run may now chain tests (``+test=regs,pps_period,pps_meeting``), and the new tests follow four of the existing ones in the design file's list. Each can also run alone under its own name. Note that ``regs`` still writes 0x034 as an unmapped address and expects 0 back. In release 1.2 that is ``PPS_PERIOD``, which reads 0 there because no second has been measured yet.

The bench raises ``pps`` 3 ns after a rising edge of ``smp_clk``, so every edge is detected a fixed number of cycles after its pin cycle and a second's length is the distance between pin cycles. Tests that place a request in a chosen cycle first put ``hclk`` back at twice the ``smp_clk`` period and at its starting phase, so that a request reaches ``smp_clk`` a fixed number of cycles after its address phase.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks
     - Specification
   * - ``pps_period``
     - A first edge, then seconds of 1,000, 1,001, 2,345, 65,539, 617 and 300 cycles. Writes of all ones and zeros to ``PPS_PERIOD`` and ``STATUS``.
     - ``ID`` reads 0x5744_4302. ``PPS_PERIOD`` and ``STATUS`` read 0 at reset and after the first edge, which ``SECONDS`` shows was counted. After each later edge ``PPS_PERIOD`` is exactly the second's length and ``STATUS`` is 8, and the value holds 100 cycles before the end of the long second. The writes end OKAY and change nothing.
     - Register map of release 1.2, the first counted edge, the load in cycle ``e1``
   * - ``pps_meeting``
     - Two ``CYCLES`` reads give the distance from an edge's detection to a read's arrival. ``PPS_PERIOD`` read from two cycles before a load to two after it, ``STATUS`` from one before the first load after ``smp_rst_n`` to one after it, and ``SECONDS`` written with the edge from three cycles before the write's arrival to three after. Then an edge lost right after ``smp_rst_n``, and one lost after a first edge.
     - A read arriving in the load cycle or earlier returns exactly the old value, and a later one the new value (the old value is seen in the load cycle for both registers). Exactly one write loses its edge, the one that arrives in the edge's detection cycle: ``SECONDS`` keeps the written value, ``CYCLES`` runs on, ``PPS_PERIOD`` and bit 3 keep their values, and the next counted edge loads both seconds. A lost edge before any counted edge opens nothing, and one after a first edge leaves bit 3 low.
     - Reads in the cycle of a load, edges lost to a ``SECONDS`` write
   * - ``pps_resets``
     - ``hresetn`` for three ``hclk`` cycles in mid-second and for eight across an edge, ``rd_rst_n`` for 60 ns in mid-second and for 160 ns across an edge, and ``smp_rst_n`` for three ``hclk`` cycles in mid-second, a few cycles after a load, and with a pulse that rises during the reset and is high at the release.
     - After ``hresetn`` and ``rd_rst_n`` both registers keep their values, the edge under the reset loads as usual and the next one measures from it. After ``smp_rst_n`` a read in the first ``hclk`` cycle after the release ends with ERROR, the first bridge access reads ``PPS_PERIOD`` as 0 and ``STATUS`` as 0, the first edge loads nothing and the second loads exactly. The pulse high at the release is not counted.
     - Resets of release 1.2
   * - ``pps_wrap``
     - Seconds of 400, 500 and 350 cycles, with 2^32 - 400, 2^32 - 495 and 2^31 cycles added to the ``CYCLES`` counter's state in mid-second.
     - ``PPS_PERIOD`` reads 0 with ``STATUS`` 8 (exactly 2^32 cycles, as the first load), then 5 (2^32 + 5, with ``CYCLES`` wrapping four cycles before the edge), then 0x8000_015E.
     - Seconds of 2^32 cycles and more
   * - ``blanking``
     - Channels 1 and 2, then 3 and 0, enabled by one ``CHAN_CTRL`` write, one hitting on every even output and the other on every odd one, with ``WINDOW`` 1 and ``MIN_COUNT`` 1. The write is placed in each cycle of a four-cycle frame, twice.
     - ``trig_out`` pulses on every output from the first that passes, so both channels leave blanking together. The first pulse comes at least 36 cycles after the write reaches ``smp_clk`` (the partition samples the enable two cycles after the write at the earliest, then 32 blanked cycles and the two cycles to ``trig_out``), and at one distance from the address phase in every trial, within the two cycles of an output. Each channel owns the first output in some trial.
     - Envelope and channel trigger (blanking for 32 cycles)
   * - ``threshold``
     - Each channel alone, with envelopes that alternate between 1,000 and 1,002, 1,001 and 1,002, and 999 and 1,002 against ``THRESH`` 1,001.
     - ``trig_out`` pulses for every odd output and for nothing else, 50 pulses in 200 cycles.
     - Envelope and channel trigger (a hit needs ``env[m-1] <= THRESH``)
   * - ``full_scale``
     - Every ADC pair has e = o = -2048, so the mixer gives I = -2048 in even pairs and Q = -2048 in odd ones. The first event has channel 0 alone with ``h[2]`` = ``h[3]`` = -32768 and every other coefficient 0. The second clears those and sets ``h[6]`` and ``h[7]`` on channel 0, ``h[10]`` and ``h[11]`` on channel 1, ``h[14]`` and ``h[15]`` on channel 2 and ``h[18]`` and ``h[19]`` on channel 3 to -32768, with all four channels enabled. These are the coefficients that meet a sample of -2048 (``h[2j]`` and ``h[2j+1]`` with j odd). Both events use ``POST_TRIG`` 0, the reset table and a software trigger once armed.
     - The header and every coded word of both events against the model's bodies, in which every product is +2^26 and every ring word 0x7FFF_7FFF. The time stamps, ``EVENT_COUNT`` 2 and ``DROP_COUNT`` 0.
     - Polyphase decimator (the sums are exact)

``full_scale`` is not part of the release 1.2 addition. It checks a rule of release 1.1 that no locked case reaches, the largest product (-32768) x (-2048), so it can only go into the patch. The first coded word of its first event is 0x7FFF_F7FF_FF00_0000. A product that wrapped to -2^26 would make the ring words 0x8000_8000 and that word 0x83FF_FC1F_FFC0_0000. The second event gives every other pair of coefficients that meets -2048 on both I and Q the same product.

The test was run on a copy of the patched sources whose decimator forms its products 27 bits wide, as the partition's RTL did before it was mended, and on the sources as they are. Both levels' configurations ran ``--only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ddc_channel``
     - ``weever_ddc_eco``
     - First failing line
   * - Products 27 bits wide
     - ``test=reload,full_scale`` fails, 11 other runs pass
     - ``test=reload,full_scale`` fails, 11 other runs pass
     - ``full_scale: word 2 of event 2 is 83fffc1fffc00000 last 0, expected 7ffff7ffff000000 last 0``
   * - Products 28 bits wide
     - 12 of 12 runs pass
     - 12 of 12 runs pass
     -

The run counts its events from the start, so event 2 is the first event of ``full_scale``, after the two of ``reload``, and word 2 is its first coded word. Both events fail, and the bench stops at its limit of 20 errors.

With release 1.2's bench, ``signoff run signoff/ddc_channel.toml --only lock,design,bench,mutants,coverage`` at four threads (69 minutes on a shared machine, lock not applicable in a clone without the lock copy) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - ``ddc_channel``
   * - runs passing
     - all
     - 12 of 12
   * - mutants caught, all
     - 85%
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 70%
     - 19 of 20 (95.0%)
   * - lines, branches
     - 90%
     - 230 of 230, 93 of 93

The two survivors are ``u_registers.g_coefficient[4].u_gate`` with its clock inverted and ``u_ring.read_returning`` never reset, both in the table of section Survivors and equivalent mutants.

``pps_wrap`` cannot wait 2^32 cycles, so it writes the ``CYCLES`` counter's state (``u_time_stamp.cycles``) in the RTL. That part is built only with ``+define+PPS_DEPOSIT``, and the test is not in the design file's list, so sign-off's runs on RTL and on both netlists never run it. Without the define, as on a netlist, it ends with ``BENCH FAIL``. ``checks/pps_wrap.sh`` builds it with the define on the patched RTL and runs it in ``make signoff`` (PASS in run 36); ``make check-pps-wrap-bad`` runs it on release 1.1's RTL, where it must fail. Every other new test uses the ports alone and runs at both netlist levels with the rest of the list.

The two survivors of release 1.1 (Survivors and equivalent mutants, Open points) are what ``blanking`` and ``threshold`` are for. Each was put by hand into a copy of the patched RTL and run with the test built for it. Both tests pass on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result
   * - ``u_chan2.u_trigger.blank_count[2]`` stuck at 1 in the test for the count's end, in ``u_chan2`` alone
     - ``+test=blanking``
     - 12 errors, the first ``channels 1 and 2: trig_out 35 cycles after the enable reached smp_clk, inside 32 blanked cycles``, then ``channels 1 and 2 enabled together: trig_out for output 191, then 193 (first 191)``
   * - The same in all four channels
     - ``+test=blanking``
     - 16 errors, the first ``channels 1 and 2: trig_out 33 cycles after the enable reached smp_clk, inside 32 blanked cycles``
   * - ``u_trigger.previous_envelope[1]`` stuck at 1 in the comparison with the threshold, in every channel
     - ``+test=threshold``
     - 8 errors, the first ``channel 0, envelopes 1000 and 1002 against THRESH 1001: 0 trig_out pulses in 200 cycles, expected 50``

Three faults in the new time-stamp logic were run the same way against the ``pps`` tests, and each fails at least one of them:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First failing line
   * - The first counted edge after reset also loads
     - ``pps_period``, ``pps_meeting``, ``pps_resets``
     - ``pps_period: first edge after reset: 034 reads 00000088, expected 00000000``
   * - An edge lost to a ``SECONDS`` write is counted
     - ``pps_meeting``
     - ``first counted edge after a lost one: 034 reads 00000354, expected 00000000``
   * - The load takes ``CYCLES`` without the 1
     - ``pps_period``, ``pps_meeting``, ``pps_resets``
     - ``second of 1000 cycles: 034 reads 000003e7, expected 000003e8``

The RTL was built with the design file's Verilator options from the patched sources, and each faulty copy differs from them only in the line named.

The release 1.2 RTL patch also changes what loads the bridge's answer. In release 1.1 ``bridge_rdata`` and ``bridge_error`` load while ``start`` is high, and ``start`` rises when ``smp_rst_n`` clears ``bridge_acknowledge`` before the request and ``hclk_ready`` synchronizers. A read that the hclk side is already taking then returns 0, and a write that ``CHAN_EN`` refuses ends OKAY. A zero-delay run clears the three flops together, so no run of the bench shows it. ``checks/bridge_reset_skew.sh`` runs the top in Icarus with the synchronized reset reaching ``u_register_bank.u_request_sync`` and ``u_hclk_ready_smp`` 0.3 ns after every other flop. Icarus merges a port with the net that it connects, so the two synchronizers' flops are held for those 0.3 ns instead of their ``rst_n`` being delayed.

We assert ``smp_rst_n`` for 60 ns at 0.1, 0.2 and 5.0 ns before each ``smp_clk`` edge from the one before the acknowledge to the ninth after it, with ``hclk`` edges 2.5 ns and then 7.5 ns after ``smp_clk`` edges. The access is either a read of ``EVENT_COUNT`` after one software-triggered event, which reads 1, or a write of channel 0's ``THRESH`` with its ``CHAN_EN`` bit set. The check fails on any of these:

- a read that ends other than OKAY with 1 or the two-cycle ERROR, or ends OKAY more than three ``hclk`` cycles after the assertion;
- a read that ends other than OKAY with 1 at 0.1 ns before the second edge after the acknowledge, where the acknowledge is already in the hclk synchronizer;
- a write that ends other than with the two-cycle ERROR;
- an ERROR with ``hreadyout`` high in its first cycle;
- no ``smp_clk`` edge inside the 0.3 ns with ``start`` high, which would mean that the sweep missed the window.

``make check-bridge-reset`` runs it on the patched RTL in ``make signoff`` and in CI (about 6 s), and ``make check-bridge-reset-bad`` on release 1.1's RTL, where it must fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads (66)
     - Writes (66)
     - Edges with ``start`` high inside the skew, reads and writes
   * - Release 1.2 patch
     - 47 OKAY with 1, 19 ERROR
     - 66 ERROR
     - 32 and 32
   * - Release 1.1
     - 31 OKAY with 1, 19 ERROR, 16 OKAY with 0 (edges 2 to 5 at 0.1 and 0.2 ns, both phases)
     - 50 ERROR, 16 OKAY at the same points
     - 32 and 32

With the skew set to zero, release 1.1 ends every access as specified, and the check then fails only because ``start`` is never high inside the skew.

Open points
-----------

- Since release 1.1 the testbench and its vectors are locked, and two mutants drawn after the partition's trigger file changed survive with no test added for them. ``u_trigger.previous_envelope[1]`` stuck at 1 in the comparison with the threshold (partition level) can change ``trig_hit`` where the previous envelope's bit 1 decides the comparison, and no run of the testbench shows the difference. ``u_chan2.u_trigger.blank_count[2]`` stuck at 1 in the test for the count's end (top level) ends blanking four cycles early, at count 27, and no run of the testbench shows the shorter blanking. Both can change a port, so neither is equivalent. The mutant figures stay above their bars (28 of 30 and 19 of 20 at each level in runs 33 and 34, and in CI on commit 79ebf6f for the top).

- The release skew between ``smp_rst_n`` and ``rd_rst_n`` is drawn at random, four draws over the two ``resets_all`` seeds, and not stepped cycle by cycle.
- The figures above are from RTL simulation. The gate-level runs of the changed bench (sign-off's gatesim on the synthesized and final netlists) run with ``make signoff`` and were not part of these runs.
