Weever-DDC interface
====================

Weever-DDC takes four ADC streams of 200 MS/s, down-converts each to 50 MS/s complex, triggers on their envelopes and, for every accepted station trigger, codes the four 2,048-sample pre-trigger rings into a packet stream that the readout controller drains. This note gives what is seen at the ports and registers of both levels, with the exact arithmetic, event format and reset behavior that the testbench and the reference model check. Sizes, floorplan and clocking are in the plan.

Conventions
-----------

- A cycle is one period of the named clock. "Cycle c" is the interval that follows rising edge c.
- Signed values are two's complement. ``sat16(v)`` limits ``v`` to -32768 to 32767.
- ``TAPS`` is the partition's filter length, a parameter of ``ddc_channel`` (even, 16 to 28, set to 20). Every figure below that depends on it names it.
- Bit 63 of a 64-bit word is sent first in the packed stream.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_clk``
     - in
     - 1
     -
     - 100 MHz sample clock from the ADC's clock buffer
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - smp_clk domain reset, active low
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 24
     - smp_clk, falling edge
     - two 12-bit samples per clock, even sample in bits 11:0
   * - ``trig_out``
     - out
     - 1
     - smp_clk
     - station trigger, one-cycle pulse per coincidence
   * - ``pps``
     - in
     - 1
     - async
     - GPS pulse per second, rising edge counts
   * - ``hclk``
     - in
     - 1
     -
     - 50 MHz AHB-Lite clock
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, asserted asynchronously, released synchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``rd_clk``
     - in
     - 1
     -
     - 80 MHz readout clock
   * - ``rd_rst_n``
     - in
     - 1
     - async
     - rd_clk domain reset, active low
   * - ``rd_data[63:0]``, ``rd_valid``, ``rd_last``
     - out
     -
     - rd_clk
     - packet stream, registered
   * - ``rd_ready``
     - in
     - 1
     - rd_clk
     - readout controller accepts the word
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz scan clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects scan_clk on every tree and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable, also the clock gates' test enable
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - 12
     - scan_clk
     - scan chains

Scan chains use the ports as follows: ``scan_in[2c+i]`` and ``scan_out[2c+i]`` carry chain ``i`` of partition ``u_chanc`` (c = 0 to 3, i = 0, 1), bits 8 and 9 the top's two smp_clk chains, bit 10 the hclk chain and bit 11 the rd_clk chain. In functional mode ``scan_mode`` and ``scan_en`` are low.

Partition ports
---------------

``ddc_channel`` is placed four times. Its inputs are driven by registers of the top, and its outputs are register outputs, so every partition port path crosses the boundary in one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``smp_clk``
     - in
     - 1
     - sample clock (scan_clk in shift)
   * - ``smp_rst_n``
     - in
     - 1
     - the top's synchronized smp_clk reset, shared by all partitions
   * - ``adc_data``
     - in
     - 24
     - ADC pair, captured on the falling edge
   * - ``cfg_enable``
     - in
     - 1
     - channel enable, level
   * - ``cfg_sel``
     - in
     - 1
     - one-cycle register access to this partition
   * - ``cfg_write``
     - in
     - 1
     - the access is a write
   * - ``cfg_addr``
     - in
     - 5
     - register index, see below
   * - ``cfg_wdata``
     - in
     - 16
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - read data, zero unless this partition was read
   * - ``trig_hit``
     - out
     - 1
     - channel trigger, one-cycle pulse
   * - ``trig_blank``
     - out
     - 1
     - high while the trigger is masked after an enable
   * - ``ring_wr``
     - out
     - 1
     - high in each cycle in which the ring writes a sample
   * - ``ring_freeze``
     - in
     - 1
     - stops ring writes
   * - ``ring_rd_en``
     - in
     - 1
     - ring read, also the partition's read select
   * - ``ring_rd_addr``
     - in
     - 11
     - ring address
   * - ``ring_rd_data``
     - out
     - 32
     - ring data, zero unless this partition was read
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     -
     - scan enable and the partition's two chains

Channel data path
-----------------

Capture and mixer
~~~~~~~~~~~~~~~~~

Each ADC pair is captured on the falling edge of smp_clk and retimed on the next rising edge. Pairs are numbered from the release of ``smp_rst_n``: pair 0 is the pair present at the falling edge that follows the second rising edge at which the top samples ``smp_rst_n`` high (the top's synchronizer has two stages). Pair ``k`` is then captured half a cycle after the rising edge that follows pair ``k-1``.

Samples are 12-bit two's complement. For pair ``k`` with even sample ``e_k`` (bits 11:0) and odd sample ``o_k`` (bits 23:12), the mixer gives

- ``I_k = e_k`` for even ``k`` and ``-e_k`` for odd ``k``,
- ``Q_k = -o_k`` for even ``k`` and ``o_k`` for odd ``k``.

``I_k`` and ``Q_k`` are 13-bit values. Pairs before pair 0 count as zero, because every data register is cleared by reset.

Polyphase decimator
~~~~~~~~~~~~~~~~~~~

With coefficients ``h[0]`` to ``h[TAPS-1]`` (16-bit signed), output ``m`` (m = 0, 1, 2 ...) is

- ``accI[m] = sum over j = 0 to TAPS/2-1 of h[2j] * I_(2m+1-j)``
- ``accQ[m] = sum over j = 0 to TAPS/2-1 of h[2j+1] * Q_(2m-j)``
- ``zI[m] = sat16((accI[m] + 1024) >> 11)`` and ``zQ[m]`` alike, with an arithmetic shift.

The sums need at most 31 bits and are exact. An output that is being computed while a coefficient is written may use the old or the new value of that coefficient, and every later output uses the new one. Coefficients are written only while the channel is disabled, and the blanking below covers such outputs.

Envelope and channel trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``env[m] = max(|zI[m]|, |zQ[m]|) + (min(|zI[m]|, |zQ[m]|) >> 1)``, an unsigned 16-bit value (at most 49,152). ``env[-1]`` is zero.

Output ``m`` is a hit when ``env[m] > THRESH`` and ``env[m-1] <= THRESH``, while ``cfg_enable`` is high in cycle ``w(m)`` and ``trig_blank`` is low in cycle ``w(m) + 1``. ``trig_hit`` is high for one cycle for each hit.

When ``cfg_enable`` rises, ``trig_blank`` is high for the 32 cycles that follow the first rising edge at which the partition samples it high. This covers the filter's history and pipeline at every ``TAPS``, so a filter loaded while the channel was disabled never triggers on older data.

Ring
~~~~

Output ``m`` is written as the word ``{zI[m], zQ[m]}`` (I in bits 31:16) into a ring of 2,048 words. The ring's write address starts at 0 after reset and advances by one for every written word, with bit 10 selecting the macro. Every ring is written whether or not its channel is enabled.

The write of output ``m`` takes place in cycle ``w(m)``, in which ``ring_wr`` is high. Writes follow each other exactly two cycles apart, and ``trig_hit`` for output ``m`` is high in cycle ``w(m) + 2``. A write is suppressed, and ``ring_wr`` stays low, when ``ring_freeze`` is high in cycle ``w(m) - 1``. Suppressed outputs are lost and do not advance the write address. The trigger keeps running while the ring is frozen.

The latency from the falling edge that captures pair ``2m+1`` to the rising edge that begins cycle ``w(m)`` is 5.5 cycles for every ``TAPS`` from 16 to 28, and must stay at most 12 cycles.

Ring read
~~~~~~~~~

A read is issued by holding ``ring_rd_en`` high for one cycle with ``ring_rd_addr``. The data appear on ``ring_rd_data`` exactly three cycles later, for one cycle, and ``ring_rd_data`` is zero in every other cycle. Reads are defined only while the ring is frozen. The top reads only frozen rings, one read per cycle at most, and reads only one partition at a time, so it ORs the four buses.

Partition registers
~~~~~~~~~~~~~~~~~~~

An access is one cycle with ``cfg_sel`` high. A write takes effect at the end of the cycle that follows it. For a read, ``cfg_rdata`` carries the value that the register holds in the cycle after the access, exactly two cycles after the access cycle and for one cycle, and is zero otherwise.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Reset
     - Function
   * - 0 to TAPS-1
     - ``COEF[k]``
     - 0
     - ``h[k]``, signed
   * - TAPS to 30
     - none
     -
     - reads 0, writes are ignored
   * - 31
     - ``THRESH``
     - 0xFFFF
     - trigger threshold, unsigned

The partition accepts every access. The top refuses coefficient and threshold writes by the rules of the register map below, so it never passes such a write while the channel is enabled.

Station trigger and time stamp
------------------------------

Each channel's hit, counted only while its ``CHAN_EN`` bit is set, starts or restarts a stretch of ``WINDOW`` cycles (``WINDOW`` = 0 acts as 1): a hit sampled at the end of cycle ``c`` makes the stretch active in cycles ``c+1`` to ``c+WINDOW``. A running stretch keeps the ``WINDOW`` of the hit that started it, and runs on when its ``CHAN_EN`` bit is cleared. The coincidence condition holds in a cycle when at least ``MIN_COUNT`` stretches are active and ``MIN_COUNT`` is not zero. A station coincidence is a cycle in which the condition holds and did not hold in the cycle before. ``trig_out`` is high in the cycle that follows each coincidence cycle, whether or not an event is captured. For a hit of output ``m`` in a coincidence that it completes, ``trig_out`` is therefore high in cycle ``w(m) + 4``.

``pps`` passes a two-flop synchronizer and a rising-edge detector. The seconds counter ``SECONDS`` increments and the cycle counter ``CYCLES`` is cleared in the cycle in which the edge is detected, and ``CYCLES`` increments in every other cycle. The edge is detected in the cycle that begins at the third rising edge of smp_clk after the pin rises, and ``SECONDS`` and ``CYCLES`` show their new values from the fourth. The synchronizer leaves reset high, so a pulse that is already high at the third rising edge of smp_clk that samples ``smp_rst_n`` high is not counted.

Event sequencer
---------------

A trigger is a station coincidence (in the cycle in which ``trig_out`` rises) or a software trigger (a write of ``SW_TRIG`` with bit 0 set, in the cycle after the one in which the write reaches the smp_clk domain). The sequencer has four states.

- Idle. The fill count counts ``ring_wr`` cycles of partition 0, saturating at 2,048. It restarts from zero after reset, after each release and in every cycle in which any ``trig_blank`` is high. The sequencer is armed while ``CAPTURE_EN`` is set, the fill count is at least 2,048 - ``POST_TRIG``, and the end-address queue is not full.
- Post-trigger. The first trigger while armed is accepted. The event number (``EVENT_COUNT`` before the increment, 0 for the first event after reset), the read mask (``CHAN_EN``), the trigger mask (the channels whose stretch is active in the coincidence cycle, the cycle before ``trig_out`` rises, and zero for a software trigger) and the time stamp (``SECONDS`` and ``CYCLES`` in the acceptance cycle) are latched from it alone. ``EVENT_COUNT`` increments. The sequencer then counts ``ring_wr`` cycles, the acceptance cycle included. In the cycle that follows the ``(POST_TRIG+1)``-th, ``ring_freeze`` rises on all four partitions. For a coincidence completed by output ``m``, every ring therefore holds outputs ``m + POST_TRIG + 2 - 2047`` to ``m + POST_TRIG + 2``.
- Read. The rings of the read mask are read in ascending channel order, each from its oldest word to its newest, one word per cycle while the packet buffer has room (below). The two header words go to the packer first.
- Flush. After the last sample is coded, the packer pads the event to a word boundary and pushes the last word's address into the end-address queue. When the last ring read is issued in cycle ``c``, its data return in cycle ``c+3`` and ``ring_freeze`` is low from cycle ``c+4``, which restarts the fill count. An event with an empty read mask has its post-trigger count and freeze like any other, and its second header word takes the place of the last ring read. The sequencer is back in idle when the flush word is written.

Every trigger that is not accepted, in any state and also while ``CAPTURE_EN`` is clear, increments ``DROP_COUNT``. ``POST_TRIG`` is latched at acceptance, so a later write changes only the next event.

Event format
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 63:48
     - 0xA5E0
   * -
     - 47:44
     - read mask
   * -
     - 43:40
     - trigger mask
   * -
     - 39
     - 1 for a software trigger
   * -
     - 38:32
     - 0
   * -
     - 31:0
     - event number
   * - 1
     - 63:32
     - ``SECONDS`` at acceptance
   * -
     - 31:0
     - ``CYCLES`` at acceptance
   * - 2 on
     -
     - coded samples, then zero padding to the word boundary

The coded samples are the channels of the read mask in ascending order, 2,048 samples each from oldest to newest. Each sample gives the I code followed by the Q code.

For each of I and Q, the difference ``d = x[n] - x[n-1]`` is taken modulo 2^16 and read as signed, where ``x[n-1]`` is zero for the first sample of each window of 512 (samples 0, 512, 1024 and 1536 of each channel). The category ``c`` is the number of bits of ``|d|`` (0 for d = 0, 16 for d = -32768). The coded value is the table entry ``HUFF[c]``, its ``LENGTH`` code bits sent from bit ``LENGTH-1`` down (code bits at and above ``LENGTH`` are ignored), then ``c`` amplitude bits, the low ``c`` bits of ``d`` when ``d`` is positive and of ``d - 1`` when it is negative, most significant first. A coded value is at most 32 bits, and a sample at most 64.

``rd_last`` is high on the last word of every event. An event with an empty read mask has only its two header words, and ``rd_last`` is on word 1. An event of the 4 x 2,048 workload takes about 8,192 smp_clk cycles from its first ring read to its last word in the packet buffer. That holds while the readout keeps up: rd_clk drains at most 0.8 words per smp_clk cycle, so an event of more than about 1,024 + 0.8 x 8,192 words (about 59 coded bits a sample) is slowed by the buffer's flow control, and nothing is lost.

An event cut short by ``smp_rst_n`` ends with the abort word 0xA5E1_0000_0000_0000 with ``rd_last`` high (see resets). A controller recognizes it as an abort because its event has fewer coded samples than the header's read mask calls for.

Packet buffer and readout
-------------------------

The packet buffer holds 1,024 words of 64 bits. The sequencer issues no ring read while its free space, as seen in smp_clk, is under 32 words, which covers the read, coder and packer pipeline. Because every sample codes to at most 64 bits, no stage needs a stall.

The end of an event crosses beside the data. At each flush the write side pushes the last word's address into the end-address queue (four entries), whose count crosses to rd_clk as a Gray pointer. The entry is published at least two smp_clk cycles before the write pointer exposes the last word, and the two crossings are bounded to less than one smp_clk period of skew, so the read side always holds the entry when it reaches the word. ``rd_last`` is high when the read address equals the head entry. An entry leaves the queue when the read side fetches the event's last word, up to five words before the controller takes it, so more than four short events can wait while ``rd_ready`` is low.

A word is transferred at a rising edge of rd_clk at which ``rd_valid`` and ``rd_ready`` are both high. Once ``rd_valid`` is high, it and ``rd_data`` and ``rd_last`` hold until the transfer, except at a reset. Words leave in the order in which they were written.

Register map
------------

The slave decodes ``haddr[11:0]``. Only word transfers (``hsize`` = 2, ``haddr[1:0]`` = 0) are accepted. Any other size or alignment ends with an ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY response. An unmapped address reads zero and ignores writes, with an OKAY response unless a rule of Refused accesses applies.

Registers of the hclk domain answer with no wait state. Registers of the smp_clk domain are reached through a request and acknowledge bridge with two-flop synchronizers each way, and the response waits for the acknowledge (about five hclk cycles). While ``hreadyout`` is low, ``hrdata`` holds its value, so a monitor that samples it before the last cycle of a read sees no change.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO, hclk
     - 0x5744_4301
     - identification
   * - 0x004
     - ``BRIDGE_STATUS``
     - RO, hclk
     - 0
     - bit 0: the smp_clk domain is out of reset and its registers can be reached
   * - 0x010
     - ``CHAN_CTRL``
     - RW
     - 0
     - 3:0 ``CHAN_EN``
   * - 0x014
     - ``TRIG_CTRL``
     - RW
     - 0
     - 7:0 ``WINDOW``, 10:8 ``MIN_COUNT``, 16 ``CAPTURE_EN``
   * - 0x018
     - ``POST_TRIG``
     - RW
     - 0
     - 10:0 post-trigger length in samples
   * - 0x01C
     - ``SW_TRIG``
     - WO
     -
     - bit 0: software trigger; reads 0
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - 0 armed, 1 busy (from the cycle after acceptance to the flush word), 2 frozen
   * - 0x024
     - ``EVENT_COUNT``
     - RO
     - 0
     - accepted events
   * - 0x028
     - ``DROP_COUNT``
     - RO
     - 0
     - triggers not accepted
   * - 0x02C
     - ``SECONDS``
     - RW
     - 0
     - seconds counter; a write loads it
   * - 0x030
     - ``CYCLES``
     - RO
     - 0
     - smp_clk cycles since the last pps edge
   * - 0x100 + 4c
     - ``HUFF[c]``, c = 0 to 16
     - RW
     - code c, length 5
     - 15:0 ``CODE``, 20:16 ``LENGTH``
   * - 0x400 + 0x100ch + 4k
     - ``COEF[k]`` of channel ch, k < ``TAPS``
     - RW
     - 0
     - 15:0 coefficient, signed; bits 31:16 read as the sign extension
   * - 0x400 + 0x100ch + 0x7C
     - ``THRESH`` of channel ch
     - RW
     - 0xFFFF
     - 15:0 threshold

The reset table codes every category in five bits, so an event is decodable before software loads its own table. Software loads a canonical table.

All registers from 0x010 up belong to the smp_clk domain and are cleared by ``smp_rst_n``.

Refused accesses
~~~~~~~~~~~~~~~~

These end with the two-cycle ERROR response (``hreadyout`` low with ``hresp`` high, then both high) and change nothing:

- a transfer of another size, or an unaligned one;
- a write of ``HUFF[c]`` with ``LENGTH`` outside 1 to 16;
- a write of ``HUFF[c]`` while the sequencer is busy (from the cycle after acceptance to the flush word);
- a write to any register of a channel (0x400 + 0x100ch to 0x47C + 0x100ch) whose ``CHAN_EN`` bit is set, or while the sequencer is busy;
- any access from 0x010 up, unmapped addresses included, while the smp_clk domain is in reset or leaving it (``BRIDGE_STATUS`` bit 0 low), including an access that is already waiting on the bridge when ``smp_rst_n`` is asserted.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A trigger in the cycle of a ``CHAN_CTRL`` write sees the old ``CHAN_EN``.
- A software trigger and a coincidence in the same cycle are one trigger, recorded as a coincidence with the software flag set.
- A trigger while the sequencer is busy, or not armed, is dropped and counted, and changes nothing of the event in progress.
- ``SECONDS`` written in the cycle of a pps edge takes the written value. The edge is lost, so ``CYCLES`` is not cleared.
- An access that the smp_clk domain acknowledges just before ``smp_rst_n`` reaches the bridge ends OKAY. It was carried out, and the reset then clears its effect. This window is at most three hclk cycles before the response, and every access still waiting when it closes ends with ERROR.
- A write to a read-only register ends OKAY and has no effect. Bits that a register does not define read 0 and are ignored on write, ``HUFF`` bits 31:21 among them.
- A ``CYCLES`` or counter read returns the value of the cycle in which the request reaches the smp_clk domain.

Resets
------

Each domain has its own reset, asserted asynchronously. Each reset must stay low for at least 60 ns (three hclk periods), so that every other domain sees it through its synchronizer.

- ``smp_rst_n`` is synchronized once in the top (two stages) and the synchronized reset goes to the top's smp_clk registers and to all four partitions, so the channels share one mixer and decimator phase. The smp_clk domain comes out of reset with every register at its reset value, the rings empty and the fill count at zero.
- ``rd_rst_n`` is released through a two-stage synchronizer in rd_clk.
- ``hresetn`` acts directly on the AHB front end, so the transfer in the first cycle after its release is taken.

In ``scan_mode`` each synchronizer output is replaced by its pin.

The packet buffer's pointers, their synchronizers, the end-address queue, the sequencer's event and the readout registers form one reset island. Each half is cleared asynchronously by its own reset and synchronously by the other domain's reset, whose assertion and release both pass a two-stage synchronizer. Crossed pointers pass three stages, so that the clear always arrives first and no synchronizer output ever shows a pointer that jumped.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``smp_rst_n``
     - All smp_clk state, the configuration included, returns to reset. The event in flight is lost and the rings restart empty. The readout side is cleared, ``rd_valid`` falls, and words still in the buffer are lost. If the readout controller has taken words of an event but not its last, the readout sends the abort word with ``rd_last`` once both domains are out of reset, before any new event. AHB accesses to the smp_clk domain end with ERROR until ``BRIDGE_STATUS`` bit 0 is set again.
   * - ``rd_rst_n``
     - The readout registers and the buffer's read side return to reset. The smp_clk side of the island is cleared: the event in flight is lost, the rings are released and the fill count restarts, and the configuration is kept. No abort word is sent, because the controller shares this reset. The same holds when ``smp_rst_n`` and ``rd_rst_n`` are asserted together. An abort word still owed for an earlier ``smp_rst_n`` is dropped.
   * - ``hresetn``
     - ``BRIDGE_STATUS`` bit 0 reads 0, and an access from 0x010 up ends with ERROR, for an address phase in the hclk cycle in which ``hresetn`` rises and in the next one. The AHB slave and the bridge's hclk side return to reset, and the bridge's smp_clk side clears its request. A write already passed to the smp_clk domain when the clear arrives completes whole, and otherwise it has no effect. Software must treat its outcome as unknown. Registers of the smp_clk domain keep their values.

``rd_valid`` stays low until both ``smp_rst_n`` and ``rd_rst_n`` are released and the island is clear. No port accepts a transfer while the logic behind it is in reset: the AHB slave answers only once ``hresetn`` is high, and ``rd_ready`` is ignored while ``rd_valid`` is low.

Release 1.2 addition
--------------------

Release 1.2 measures the length of each second in smp_clk cycles, so that software can turn an event's ``SECONDS`` and ``CYCLES`` into time while the oscillator behind ``smp_clk`` drifts with temperature. It adds one register, sets one ``STATUS`` bit and changes the value of ``ID``. Nothing else seen at the ports changes: no port is added or removed, and the event format and every other register are exactly as above.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO, hclk
     - 0x5744_4302
     - identification of release 1.2 (release 1.1 reads 0x5744_4301)
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - 0 armed, 1 busy, 2 frozen as above; 3 ``PERIOD_VALID``: ``PPS_PERIOD`` holds the interval between the last two counted edges
   * - 0x034
     - ``PPS_PERIOD``
     - RO
     - 0
     - smp_clk cycles from the second-last counted pps edge to the last, modulo 2^32

``PPS_PERIOD`` belongs to the smp_clk domain, is cleared by ``smp_rst_n``, and is reached through the bridge like the registers from 0x010 up. Writes to it end OKAY and have no effect.

A counted edge is a pps edge that clears ``CYCLES``: one that the edge detector of Station trigger and time stamp finds in a cycle without a ``SECONDS`` write. Let counted edges be detected in cycles ``e0`` and ``e1``, with no counted edge between them. In cycle ``e1``, ``PPS_PERIOD`` takes ``(e1 - e0) mod 2^32``, which is ``CYCLES + 1`` in that cycle, and ``PERIOD_VALID`` is set. Both read the new value from cycle ``e1 + 1``, and hold it until the next counted edge or reset.

- The first counted edge after the release of ``smp_rst_n`` only opens the first whole second: ``PPS_PERIOD`` stays 0 and ``PERIOD_VALID`` stays low. The second counted edge makes the first load.
- An edge lost to a ``SECONDS`` write in its cycle (Where requests meet) is not counted and loads nothing. ``CYCLES`` runs on through it, so the next counted edge loads the length of both seconds together, and ``PERIOD_VALID`` keeps its value. Software that writes ``SECONDS`` sees this as a period of about twice the usual length.
- An interval of 2^32 cycles or more (42.9 s at 100 MHz without a counted edge) loads its length modulo 2^32, as ``CYCLES`` wraps: an interval of exactly 2^32 cycles reads 0, one of 2^32 + 5 reads 5, and ``PERIOD_VALID`` is set as for any load.
- A ``PPS_PERIOD`` or ``STATUS`` read returns the value of the cycle in which the request reaches the smp_clk domain, as for ``CYCLES``. A read whose request arrives in the cycle of a load (cycle ``e1``) returns the value before the load, and ``STATUS`` bit 3 as it was before it.
- ``PPS_PERIOD`` does not say which second it measured, and ``SECONDS`` and ``PPS_PERIOD`` are read in separate accesses. To pair them, software reads ``SECONDS``, ``PPS_PERIOD`` and ``SECONDS`` again, and repeats the three reads if ``SECONDS`` changed. A ``SECONDS`` write in an edge's cycle that ``hresetn`` cuts short (Resets) may or may not have taken effect, so the next load then spans one or two seconds.
- ``smp_rst_n`` clears ``PPS_PERIOD``, ``PERIOD_VALID`` and the record of a first edge, wherever in the second it falls. An access in the first hclk cycle after the release ends with ERROR, as does every access from 0x010 up until ``BRIDGE_STATUS`` bit 0 is set again. From then until the second counted edge after the release, ``PPS_PERIOD`` reads 0 and ``STATUS`` bit 3 low, and the first counted edge after the release is again a first edge. ``hresetn`` and ``rd_rst_n`` leave all three as they are.

RTL freeze
----------

The RTL of both levels is frozen at commit 4a270f9. A later change needs a reason from a report, a review finding or a failing test, and names it in its commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Die outline
     - Die area
   * - ``ddc_channel``
     - rectangle, 943.20 x 869.40 um
     - 0.820 mm2
   * - ``weever_ddc``
     - L, 4,807.60 x 1,400.32 um less a notch of 3,957.60 x 430.92 um at the lower right
     - 5.027 mm2 (6.732 mm2 bounding box)
