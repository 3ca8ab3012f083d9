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
     - west
     - 140 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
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
lane's lock, counts in ``CNT_LINE_ERR`` and sets ``IRQ_STATUS.line_error``. The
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
timeout, a clear of ``CTRL.run_enable`` or a core reset. Each realignment
counts in ``CNT_REALIGN``. Audio stops, the sets already read still produce
their words, and the next word after the realignment is channel 0 of the new
start frame. Samples that were in the buffers are discarded. The track words
are kept, except after a core reset.

A lane that sends no marker for 5,840 core cycles (four frames at the slowest
lane clock) times out. It leaves the active lanes, ``STATUS.lane_timed_out``
shows it, ``CNT_TIMEOUT`` counts it and ``IRQ_STATUS.timeout`` is set, which
raises ``irq`` with the reset value of ``IRQ_ENABLE``. The other lanes go on
after a realignment. When the lane's clock and markers come back, it locks
again and rejoins through another realignment.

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
``IRQ_STATUS.drop`` is set. The block never stalls its lanes. ``aud_valid`` is
low while the core is in reset.

Registers
---------

The register bank is an APB3 slave on ``pclk``, with a 12-bit word address.
Every access completes with ``pready`` high in its first access cycle, except
a write to ``TRACK_CMD``. An access to an unmapped address gets ``pslverr``
and reads 0. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F430100
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000F0
     - [0] run_enable, [1] hold, [7:4] lane_enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] core_alive, [1] clear_done, [2] aligned, [3] drained,
       [4] config_busy, [5] track_busy, [11:8] lane_locked,
       [15:12] lane_timed_out
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] timeout, [1] line_error, [2] overflow, [3] drop
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x1
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``SLOT_ENABLE``
     - RW
     - 0xFFFF
     - bit 4 x lane + slot
   * - 0x018
     - ``LOCK_THRESHOLD``
     - RW
     - see the selection chapter
     - [15:0] carrier amplitude above which a slot counts as locked
   * - 0x01C
     - ``HYST_MARGIN``
     - RW
     - 48
     - [7:0] margin over the kept carrier's amplitude, in 1/256 (48 is 1.49 dB)
   * - 0x020
     - ``LOOP_GAIN``
     - RW
     - see the datapath chapter
     - [3:0] kp_shift, [11:8] ki_shift, [19:16] ka_shift
   * - 0x024 to 0x030
     - ``SLOT_FREQ0`` to ``SLOT_FREQ3``
     - RW
     - -5120, -1707, 1707, 5120
     - [15:0] signed start frequency of the slot after a core reset, 65536 x f / 96 kHz
   * - 0x040
     - ``TRACK_SEL``
     - RW
     - 0
     - [1:0] slot, [7:2] channel, [9:8] lane
   * - 0x044
     - ``TRACK_WORD0``
     - RW
     - 0
     - [31:16] phase, [15:0] frequency
   * - 0x048
     - ``TRACK_WORD1``
     - RW
     - 0
     - [31:16] frequency fraction (low half of the loop integrator), [15:0] amplitude
   * - 0x04C
     - ``TRACK_CMD``
     - WO
     -
     - write 1 reads the selected track word into ``TRACK_WORD0`` and
       ``TRACK_WORD1``, write 2 writes them to it
   * - 0x080
     - ``CNT_SETS``
     - RO
     - 0
     - [15:0] sample sets processed, wraps
   * - 0x084
     - ``CNT_LINE_ERR``
     - RO
     - 0
     - [15:0] line errors, wraps
   * - 0x088
     - ``CNT_OVERFLOW``
     - RO
     - 0
     - [15:0] buffer overflows, wraps
   * - 0x08C
     - ``CNT_REALIGN``
     - RO
     - 0
     - [15:0] realignments, wraps
   * - 0x090
     - ``CNT_TIMEOUT``
     - RO
     - 0
     - [15:0] lane timeouts, wraps
   * - 0x094
     - ``CNT_DROP``
     - RO
     - 0
     - [15:0] audio words dropped, wraps

``STATUS`` and the counters are a snapshot that the core sends continuously.
They are at most about 20 pclk cycles old. ``irq`` is the OR of
``IRQ_STATUS`` and ``IRQ_ENABLE``. An ``IRQ_STATUS`` bit is set when its
counter changes between two snapshots, and a write of 1 clears it.

Configuration takes effect in the core as a whole. Any write that changes
``CTRL``, ``SLOT_ENABLE``, ``LOCK_THRESHOLD``, ``HYST_MARGIN``, ``LOOP_GAIN`` or
``SLOT_FREQ0`` to ``SLOT_FREQ3`` starts a transfer of the whole configuration,
and ``STATUS.config_busy`` is set until the core has it. Writes that arrive
during a transfer are merged into the next one, so the core always runs on a
configuration that the registers held at some moment, never on a mixture.

Hold
----

``CTRL.hold`` stops the scheduler from starting sets while the lanes keep
writing. Software uses it to change track words or configuration as one step.
A hold may last at most three frames (31 us) and may start only when
``STATUS.drained`` is set, which shows that at the last frame start no set
was waiting. The leading buffer may already hold 48 samples at 96 words of
skew, and a longer hold, or a hold started on a backlog, overflows the
buffers and forces a realignment.

Track window
------------

The track window reads or writes one track word (lane, channel, slot) through
``TRACK_SEL``, ``TRACK_WORD0``, ``TRACK_WORD1`` and ``TRACK_CMD``. The write to
``TRACK_CMD`` holds ``pready`` low until the core has done the access, at most
three frames of 18 core cycles plus the crossing, about 1 us.

A window write takes effect from the next set of its channel. A write is
granted only in the frame cycles after the previous set's write-back and
before the current set's second pass, and a write to the channel of the set in
progress waits one frame, so the pipeline write-back never overwrites it and
the set in progress never sees half of it. A window read returns the word as
of the last write-back of that channel. While sets run, the word changes with
every set of its channel, so software that needs a consistent picture sets
``CTRL.hold`` first.

``TRACK_CMD`` gets ``pslverr`` without any access when ``STATUS.core_alive`` or
``STATUS.clear_done`` is low, that is while the core is in reset or clearing
its track memories, and also when the core goes into reset while the access
waits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - track window write and pipeline write-back of the same word
     - the window write is granted only after the write-back of the previous
       set of that channel and before the next set's reads, so it is never lost
   * - track window write and the set in progress on the same channel
     - the write waits one frame and takes effect from the next set
   * - APB access during a core reset or track clear
     - ``TRACK_CMD`` gets ``pslverr``; every other register answers at once
       from the pclk side, and configuration writes are sent when the core is
       alive again
   * - configuration write during a transfer
     - merged into the next transfer
   * - output queue full
     - the new word is dropped and counted
   * - realignment during traffic
     - sets already read complete; the stream then restarts at channel 0
   * - ``IRQ_STATUS`` write of 1 and a new event in the same snapshot
     - the order is free: the bit may stay set or be cleared and set again by
       the next changed snapshot

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``lane_rst_nN`` alone
     - the lane stops writing and loses lock; the core realigns without it and
       again when it locks; its track words are kept
   * - ``core_rst_n`` alone
     - ``aud_valid`` low and the queue emptied; after release the register
       bank resends the configuration, the track memories are cleared with
       the slots' start frequencies, and the core aligns again; ``TRACK_CMD``
       gets ``pslverr`` until ``STATUS.clear_done``
   * - ``presetn`` alone
     - every register returns to its reset value, which clears
       ``CTRL.run_enable``; the configuration is resent after release, so the
       core stops sending audio and realigns when enabled again
   * - any reset
     - no port accepts a transfer while the logic behind it is in reset:
       ``pready`` is low during ``presetn``, the lanes are not read during
       their reset, and ``aud_valid`` is low during ``core_rst_n``
