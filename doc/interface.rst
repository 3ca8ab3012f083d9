Faenza-OCR interface
====================

This is what the SoC sees at the ports and registers of ``faenza_ocr``. It is
meant to be complete enough to verify the block from. Timing budgets are in
the constraints, and the internal design is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - west
     - recovered lane clock, 15.36 MHz +/-100 ppm
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - west
     - lane reset, active low
   * - ``lane_data0`` to ``lane_data3``
     - in
     - 16
     - ``lane_clkN``
     - west
     - decoded lane word
   * - ``lane_ctrl0`` to ``lane_ctrl3``
     - in
     - 1
     - ``lane_clkN``
     - west
     - control flag of the lane word
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 140 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``aud_data``
     - out
     - 32
     - ``core_clk``
     - south
     - audio word
   * - ``aud_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - audio word valid
   * - ``aud_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - audio word taken
   * - ``pclk``
     - in
     - 1
     -
     - south
     - 50 MHz APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - ``pclk``
     - south
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - south
     - APB3 response
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - south
     - interrupt, active high, level
   * - ``scan_clk``
     - in
     - 1
     -
     - east
     - 25 MHz test clock
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - selects ``scan_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - east
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - east
     - eight scan chains

``test_mode`` and ``scan_en`` must be low in functional operation. The SRAMs
are disabled while ``test_mode`` is high.

Lane words
----------

Each lane delivers one word and its control flag on every rising edge of its
lane clock.

.. list-table::
   :header-rows: 1

   * - Word
     - ``lane_ctrlN``
     - ``lane_dataN``
   * - marker
     - 1
     - 0xBC in bits 15:8, frame number in bits 7:0
   * - idle
     - 1
     - 0x1C in bits 15:8, bits 7:0 ignored
   * - data
     - 0
     - sample word, signed

A frame is a marker, then 128 data words (I0, Q0, I1, Q1 up to Q63 for
channels 0 to 63), with idles anywhere between words. Frame numbers count up
by one modulo 256. Every front end sends frames at 96 kHz, so a frame takes
160 word times at 15.36 MHz and a lane clock 100 ppm fast or slow only changes
the number of idles. Lanes may be skewed against each other by up to 96 words.

A line error is any of these: a control word that is neither marker nor idle,
a marker before the 128th data word of the frame, a data word after the 128th,
or a marker whose number is not one more than the last. A line error drops the
lane's lock and, on an enabled lane, counts in ``CNT_LINE_ERR`` and sets
``IRQ_STATUS.line_error``. Line errors of several lanes in the same core cycle
each count. The
lane locks again after two markers with consecutive numbers and a correct
frame between them.

Alignment as seen from outside
------------------------------

Audio flows once ``CTRL.run_enable`` is set, the core holds its configuration
and every active lane is locked. Within about three frames of that, the core
starts with channel 0 of a common frame on all active lanes, and from then on
sends one audio word per frame and channel, channels in order 0 to 63. A lane
is active when its ``CTRL.lane_enable`` bit is set and it has not timed out.

The core realigns after a line error or overflow on an active lane, a lane
reset, a change of ``CTRL.lane_enable``, a timeout, a lane coming back after a
timeout, a clear of ``CTRL.run_enable`` or a core reset. ``CNT_REALIGN`` counts the
realignments that begin once ``STATUS.clear_done`` is set after a core reset,
so neither the alignment after a core reset nor a cause that arrives during
the track clear counts. A cause that arrives while the core is still stopping
joins that realignment and is not counted again. The specification gives
every case. Audio stops, the sets already read still produce
their words, and the next word after the realignment is channel 0 of the new
start frame. Samples that were in the buffers are discarded. The track words
are kept, except after a core reset.

A lane times out when it is enabled and the core has applied no report from it
for 5,840 core cycles. A running lane reports every marker, so this is four
frames at the slowest lane clock, and a lane that is enabled again starts a new
count. It leaves the active lanes, ``STATUS.lane_timed_out`` shows it,
``CNT_TIMEOUT`` counts it (four lanes that time out together count 4) and
``IRQ_STATUS.timeout`` is set, which
raises ``irq`` with the reset value of ``IRQ_ENABLE``. The other lanes go on
after a realignment. When the lane's clock and markers come back, it locks
again and rejoins through another realignment. When a lane clock stops, the
other lanes' buffers fill in about 3.3 frames at 96 words of skew, before the
timeout, so one overflow and one realignment come first.

Audio stream
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - quality, 0 when no carrier is locked
   * - 23:22
     - lane of the selected carrier
   * - 21:16
     - channel
   * - 15:0
     - audio, signed

``aud_valid`` stays high until ``aud_ready`` takes the word, and the word does
not change meanwhile. Words wait in an eight-entry queue. When the queue is
full, a new word is dropped, ``CNT_DROP`` counts it and
``IRQ_STATUS.drop`` is set. A full queue still keeps a new word when the
oldest one leaves in the same cycle. A set in which every slot is disabled
sends no word. The block never stalls its lanes. ``aud_valid`` is
low while the core is in reset.

Registers
---------

The register bank is an APB3 slave on ``pclk``. It holds the configuration, shows a
snapshot of the core's status and counters, and gives software a window into the four
track memories. Its core-domain half (``core_regs``) keeps the core's own copy of the
configuration, counts events and passes window requests to the scheduler.

Three four-phase handshakes cross between ``pclk`` and ``core_clk``: the configuration
(pclk to core), the status snapshot (core to pclk) and the track window (pclk to core,
with read data coming back). Every request and acknowledge passes a two-stage
``sync_bits``. A payload register has no reset and is loaded only while its request and
the returned acknowledge are both low, and the receiving side takes the payload only
after it has seen the request. A reset of either domain can therefore withdraw a request,
but it can never change data that has been offered or start a transfer of its own.

APB transfers
~~~~~~~~~~~~~

Responses come from flops, so an ordinary read or write completes with no wait state
(setup phase, then an access phase with ``pready`` high). Every address is a 32-bit word.
The full 12-bit ``paddr`` is decoded, so an address that is not in the map, including one
that is not word aligned, gets ``pslverr`` and reads as 0. A write to a read-only register
is ignored and completes without error. Writes take effect at the end of the access phase.

A write of 1 or 2 to ``TRACK_CMD`` holds ``pready`` low until the core has done the
access. All other transfers complete at once. While ``presetn`` is asserted, ``pready``,
``pslverr`` and ``irq`` are low and no transfer completes. A transfer that is pending when
the reset ends completes normally, and a setup phase in the first cycle after the reset
is accepted.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4F430103
     - [31:16] block code 0x4F43, [15:8] version 0x01, [7:0] RTL revision
       (0x03 in release 2.2)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000F0
     - [0] ``run_enable``, [1] ``hold``, [7:4] ``lane_enable``
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - core state, see the table below
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x0
     - [0] lane timeout, [1] line error, [2] overflow, [3] audio drop,
       [4] core reset
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x1
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``SLOT_ENABLE``
     - RW
     - 0xFFFF
     - [15:0] one bit per context, bit 4 x lane + slot
   * - 0x018
     - ``LOCK_THRESHOLD``
     - RW
     - 0x0400
     - [15:0] amplitude above which an enabled slot counts as locked
   * - 0x01C
     - ``HYST_MARGIN``
     - RW
     - 48
     - [7:0] selection margin as a fraction of the kept amplitude, in 1/256 (48 is 1.49 dB)
   * - 0x020
     - ``LOOP_GAIN``
     - RW
     - 0x00080A07
     - [3:0] ``kp_shift``, [11:8] ``ki_shift``, [19:16] ``ka_shift``
   * - 0x024
     - ``SLOT_FREQ0``
     - RW
     - 0xEC00 (-5120)
     - [15:0] start frequency of slot 0, signed, 65536 x f / 96 kHz
   * - 0x028
     - ``SLOT_FREQ1``
     - RW
     - 0xF955 (-1707)
     - [15:0] slot 1, as above
   * - 0x02C
     - ``SLOT_FREQ2``
     - RW
     - 0x06AB (1707)
     - [15:0] slot 2, as above
   * - 0x030
     - ``SLOT_FREQ3``
     - RW
     - 0x1400 (5120)
     - [15:0] slot 3, as above
   * - 0x040
     - ``TRACK_SEL``
     - RW
     - 0x0
     - [1:0] slot, [7:2] channel, [9:8] lane
   * - 0x044
     - ``TRACK_WORD0``
     - RW
     - 0x0
     - [31:16] phase, [15:0] frequency
   * - 0x048
     - ``TRACK_WORD1``
     - RW
     - 0x0
     - [31:16] frequency fraction (low half of the loop integrator), [15:0] amplitude:
       a value above 32767 is stored as written, taken as unsigned, and clamped
       to 32767 by the next update
   * - 0x04C
     - ``TRACK_CMD``
     - WO
     - reads 0
     - [1:0] command: 1 reads the selected track word into ``TRACK_WORD0/1``, 2 writes it
       from them, 0 and 3 do nothing
   * - 0x080
     - ``CNT_SETS``
     - RO
     - 0
     - [15:0] sample sets started
   * - 0x084
     - ``CNT_LINE_ERR``
     - RO
     - 0
     - [15:0] line errors of enabled lanes, one for each lane
   * - 0x088
     - ``CNT_OVERFLOW``
     - RO
     - 0
     - [15:0] buffer overflows of enabled lanes, one for each lane
   * - 0x08C
     - ``CNT_REALIGN``
     - RO
     - 0
     - [15:0] realignments since the track clear
   * - 0x090
     - ``CNT_TIMEOUT``
     - RO
     - 0
     - [15:0] lane timeouts, one for each lane
   * - 0x094
     - ``CNT_DROP``
     - RO
     - 0
     - [15:0] audio words dropped at a full queue

Bits that are not listed read as 0 and ignore writes. ``LOCK_THRESHOLD`` and
``LOOP_GAIN`` take their reset values from parameters of ``apb_regs``, whose defaults are
the values above and match the reference model.

The counters are 16 bits wide and wrap, so a counter at 0xFFFF reads 0 after one more
event. They are cleared by a core reset, counted in the core domain and read as of the last
status snapshot.

After any order of the resets, with no sets run since, ``CNT_REALIGN`` reads 0
once ``STATUS.clear_done`` is set, whether the core or the register bank left
reset first. A reset of the register bank alone leaves the core's counters as
they were, and adds one realignment when the reset configuration stops a run
or changes ``CTRL.lane_enable``. Release 1.2 counted one realignment when the
core left reset more than about 64 core cycles ahead of the register bank.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``core_alive``
     - the core is out of reset
   * - 1
     - ``clear_done``
     - the track memories have been cleared since the last core reset, so the track
       window can be used
   * - 2
     - ``aligned``
     - the lanes are aligned and sets can be read
   * - 3
     - ``drained``
     - at the last scheduler frame start no sample set was waiting
   * - 4
     - ``config_busy``
     - the core does not yet hold the current register values
   * - 5
     - ``track_busy``
     - a track window transfer has not finished its handshake
   * - 11:8
     - ``lane_locked``
     - per lane, the receiver reports lock
   * - 15:12
     - ``lane_timed_out``
     - per lane, the lane sent no report for four frames and was taken out of the sets

Bits 1 to 3 and 8 to 15 read 0 from the moment the bank sees the core in reset until
the first snapshot after the core comes back, so they read 0 in every read in which bit 0
reads 0. With both domains running and the core
cleared and idle, ``STATUS`` reads 0x0000000B.

Configuration
~~~~~~~~~~~~~

The core works from its own copy of ``CTRL``, ``SLOT_ENABLE``, ``LOCK_THRESHOLD``,
``HYST_MARGIN``, ``LOOP_GAIN`` and ``SLOT_FREQ0`` to ``SLOT_FREQ3``. The copy is replaced
as a whole in one core cycle, so the core never runs on a mixture of two register states.
The bank sends the whole configuration

- after ``presetn`` is released,
- after every write that changes one of these registers (a write of the value already
  held sends nothing), and
- when it sees the core come out of reset.

While the bank sees the core in reset it sends nothing, and it withdraws a transfer that
the core has not yet taken. After its reset the core takes only a transfer that begins
once the bank has seen it alive, so its first copy holds the registers as they are then,
including every write made during the reset.

A change made while a transfer is in flight is sent by the next transfer, so several
writes in a row may reach the core together. ``STATUS.config_busy`` is 1 from the end of
the write until the core holds the new values. One transfer takes about seven ``pclk``
cycles (140 ns). After a core reset the core's ``cfg_valid`` is low, the lanes get no run
request and no set starts until the first complete copy arrives.

``CTRL.hold`` stops the scheduler from starting sets while the lanes keep writing to
their buffers. Software must set it only while ``STATUS.drained`` is 1 and must clear it
again within three lane frames (3 x 64 samples, 31.25 us). With 96 words of lane skew the
leading lane may already hold 48 samples when the hold starts, and it gains 64 samples
per frame, so after three frames it holds 48 + 3 x 64 = 240 of its 256 entries. A longer
hold, or one started with a backlog, overflows a buffer and forces a realignment.

Status snapshot and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core sends a snapshot of its status bits and all six counters continuously. A new
snapshot is offered as soon as the previous one has been acknowledged, about every
130 ns, so the values in ``STATUS`` and the counters lag the core by a few hundred
nanoseconds.

An ``IRQ_STATUS`` bit is set when the matching counter (``CNT_TIMEOUT``, ``CNT_LINE_ERR``,
``CNT_OVERFLOW``, ``CNT_DROP``) in a new snapshot differs from the previous snapshot. The
first snapshot after ``presetn`` and the first one after a core reset only set the
baseline, because the counters were cleared or are unknown, so a reset raises no
counter interrupt of its own (bit 4 flags a core reset, below). An event in those first few hundred nanoseconds after a core reset
is counted but raises no interrupt. ``irq`` is registered and equals the OR of
``IRQ_STATUS & IRQ_ENABLE``, one ``pclk`` cycle after the bits change.

``IRQ_STATUS[4]`` (``core_reset``) lets a driver that runs
on ``irq`` alone learn that the core was reset and that its counters restarted
at 0:

* The bit is set when the register bank sees the core leave its alive state:
  ``STATUS.alive`` (the bank's synchronized copy of ``core_alive``) was 1 in
  the previous ``pclk`` cycle and is 0 now. It is write 1 to clear, and a write
  of 1 in the cycle of a new set leaves it set, as for bits 0 to 3.
* ``presetn`` clears it and never sets it. A core that was not alive when the
  bank left reset sets nothing until the bank has seen it alive once.
* ``IRQ_ENABLE[4]`` resets to 0, so a driver that knows nothing of bit 4 and
  writes only bits 3 to 0 sees no interrupt from a core reset. With the bit enabled, ``irq`` rises two ``pclk``
  edges after ``STATUS.alive`` falls, at the fourth edge after ``core_alive``
  falls (two synchronizer stages, the status bit, ``irq``).
* ``core_alive`` stays low for 16 ``core_clk`` cycles (114 ns) after the core
  leaves reset, more than five ``pclk`` periods at 50 MHz, so even the
  shortest core reset reaches the bank's two-stage synchronizer and sets the
  bit.
* A core held in reset sets the bit once. Cleared while the core is still in
  reset, it stays clear until the core has been alive again and is reset
  again.
* Software treats ``IRQ_STATUS`` and ``IRQ_ENABLE`` as unknown after a scan
  test until ``presetn`` has been applied, as for every other register.

Track window
~~~~~~~~~~~~

To write a track word, software writes ``TRACK_SEL``, ``TRACK_WORD0`` and ``TRACK_WORD1``
and then 2 to ``TRACK_CMD``. To read one, it writes ``TRACK_SEL`` and then 1 to
``TRACK_CMD``, and reads the result from ``TRACK_WORD0/1``. The command transfer
completes once the access is done. It gets ``pslverr``, and nothing is accessed, when
``STATUS`` does not show the core alive and cleared at the time of the command.
Such a command completes after one wait state.

Each track memory port belongs to one user in each cycle of the 18-cycle scheduler frame,
and the window uses only the free cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - User
     - Even lane (0, 2), frame cycles
     - Odd lane (1, 3), frame cycles
   * - pass-1 read
     - 0-3
     - 4-7
   * - write-back of the previous set
     - 4-7
     - 8-11
   * - pass-2 read
     - 10-13
     - 14-17
   * - window write
     - 8, 9
     - 12, 13
   * - window read
     - 8, 9, 14-17
     - 0-3, 12, 13

A window write therefore lands after the previous set's write-back and before the second
pass of the set in progress. If the set in progress is of the same channel, the write
waits for the window cycles of the next frame. A written word is used from the next set
of its channel, with both passes of that set seeing it. The command takes at most two
frames plus the handshake, about 0.5 us.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Window write and pipeline write-back to the same track word
     - The window write is never overwritten by the write-back of a set that read the
       old word. It is placed after that write-back, and the next set of the channel
       works from it.
   * - Window read and pipeline write-back to the same track word
     - The order is free. A read placed between a set's pass-2 read and its write-back
       returns the word from before that set.
   * - Configuration write while a transfer is in flight
     - The write is merged into the next transfer. The core holds either the old or the
       new register state and then the latest one.
   * - Configuration change and a set in progress
     - The scheduler takes the lane and slot enables at the frame start, so a set uses one
       configuration for both passes. ``hold`` takes effect at the next frame start.
       Each context pass takes ``LOOP_GAIN`` at its loop update, so a change can reach
       part of a set. The contexts switch once, in issue order: pass 1 of lanes 0 and 2,
       then of lanes 1 and 3, then pass 2 in the same order, slots in order.
   * - ``IRQ_STATUS`` write of 1 and a new event on the same bit in one cycle
     - The bit stays set. For ``IRQ_STATUS[4]`` the event is
       ``STATUS.alive`` falling.
   * - Core reset while ``presetn`` is low
     - ``IRQ_STATUS[4]`` stays 0: the bank in reset holds its alive flags at 0,
       and after ``presetn`` is released the bit is set only by a core reset
       that begins once the bank has seen the core alive.
   * - Core reset that begins and ends within one ``pclk`` cycle
     - ``core_alive`` stays low 16 core cycles after the release, so the bank
       sees it and sets ``IRQ_STATUS[4]``.
   * - APB access during a core reset
     - Registers read and write normally and the configuration is sent when the core
       returns. ``STATUS`` shows the core not alive. ``TRACK_CMD`` gets ``pslverr``
       without an access.
   * - ``TRACK_CMD`` while the track memories are being cleared
     - ``pslverr`` without an access.
   * - Core reset while a ``TRACK_CMD`` waits
     - The transfer ends with ``pslverr`` once the bank sees the reset. The access may
       have been done before the reset (the clear then overwrites it) but is never done
       after it. The core accepts a window request only while its track memories are
       cleared, so a request that reaches it just after a short reset is never served.
   * - ``presetn`` while a ``TRACK_CMD`` waits
     - The response is lost with the APB reset. The access may or may not be done.
   * - Access during ``presetn``
     - No response until the reset has ended.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of the register bank alone (``presetn``) returns every register to its reset
value, clears ``IRQ_STATUS`` and sends the reset configuration to the core once the reset
ends. The reset value of ``CTRL`` has ``run_enable`` at 0, so the core stops sending sets
and realigns when the copy arrives. Until then the core keeps running on its previous
copy. A configuration transfer that was in flight either completes with the old payload
or is dropped, and the counters show the core's values again from the next snapshot.

A reset of the core alone (``core_rst_n``) clears the core's configuration copy, its
counters and the scheduler. ``core_alive`` stays low for 16 core cycles after the reset
is released, so the bank sees even the shortest core reset. The bank then sends the
configuration again once it sees the core alive, and once the core holds that copy the
scheduler clears all 256 words of
each track memory in 256 cycles. Every slot restarts at its own ``SLOT_FREQn`` (phase 0,
frequency at that value, frequency fraction 0, amplitude 0), so the four slots of a channel
never start on the same carrier. A ``SLOT_FREQn`` change whose copy arrives during the
clear reaches only the words cleared after it. ``STATUS.clear_done`` rises after the clear and the
first set can start at the next frame start. The bank's registers keep their values.

Lane resets
-----------

A reset of one lane alone (``lane_rst_nN``) stops that lane's receiver and drops its lock.
The core sees the reset through a synchronizer and realigns as the reset asserts. The lane
stays among the active lanes, so audio stops on every lane until the lane has left reset
and locked again. The core then aligns all active lanes on a new start frame, and the
release brings no realignment of its own. A reset held past the lane timeout (5,840 core
cycles from the lane's last report) also times the lane out. The other lanes then go on
without it, and it rejoins once it has locked after the release. The lane's track words
are kept. A lane reset must be held for at least three core cycles (21 ns), so that the
core's synchronizer sees it.

.. list-table:: Counts for one reset of an active lane, with the track clear done
   :header-rows: 1
   :widths: 40 35 25

   * - Reset held
     - ``CNT_REALIGN``
     - ``CNT_TIMEOUT``
   * - shorter than the lane timeout
     - +1, at the assertion
     - +0
   * - longer than the lane timeout
     - +3, at the assertion, the timeout and the rejoin
     - +1

No port accepts a transfer while the logic behind it is in reset: ``pready`` is low
during ``presetn``, a lane's words are not written during its reset, and ``aud_valid``
is low during ``core_rst_n``.
