Lane alignment
==============

Each lane has a receiver (``lane_rx``) on its own recovered clock, which finds
the frames and writes I/Q samples into its two-port buffer. The deskew reader
(``deskew_reader``) on ``core_clk`` keeps one ``lane_monitor`` per lane for the
pointer and report crossings, and runs the alignment state machine that makes
all active buffers start at channel 0 of the same frame. After that the four
buffers are read in lockstep, one entry from each per set.

Lane receiver
-------------

Every lane word is first captured in a flop. A marker (control, high byte
0xBC) carries the frame number, idles (control, 0x1C) are dropped, and every
other control word is a line error. The receiver counts the data words after
each marker. It locks when a marker follows exactly 128 data words and its
number is one more than the last one. While locked, any deviation (a bad
control word, a 129th data word, an early marker or a wrong number) is a line
error and drops the lock. Deviations while hunting only restart the hunt and
are not reported, because a lane that has just come up always starts in
mid-frame.

The receiver writes only while it is locked and its synchronized run request
is high. It captures ``start_frame`` once, on the rising edge of the
synchronized request, and waits for the marker with that number. In the
cycle in which the synchronized request rises, the capture register still
holds the previous start frame, so no start is taken in that cycle. S is then
most of a frame ahead of the lane, so the marker numbered S always comes
later. From then on
every second data word completes a sample. The entry ``{I, Q}`` goes to the
SRAM straight from the input flop and the first-word register, and the write
pointer steps at the same lane clock edge at which the SRAM takes the entry.
A falling run request stops writing at once and a half-assembled sample is
dropped. A line error or an overflow latches a halt, which is cleared only when
the run request has been seen low.

The buffer is full when the write pointer is exactly 256 ahead of the
synchronized read pointer. A sample that completes while the buffer is full is
dropped, the halt is latched and the overflow is reported.

``stopped`` is high when the receiver is not writing and the pointer has not
moved for two lane cycles.

Reports
-------

The receiver tells the core about itself through a two-phase toggle handshake.
It may start a report only when ``report_req`` equals the synchronized
``report_ack``. It then loads ``report_data`` and toggles ``report_req`` at the
same edge, and holds the payload until the acknowledge comes back.

.. list-table:: Report fields
   :header-rows: 1

   * - Field
     - Meaning
   * - ``frame``
     - number of the last marker seen, locked or not
   * - ``locked``
     - lock state when the report was formed
   * - ``stopped``
     - not writing, and no pointer move for two lane cycles
   * - ``run_seen``
     - synchronized run request when the report was formed
   * - ``line_error``
     - a line error happened since the previous report
   * - ``overflow``
     - an overflow happened since the previous report

A report is sent at every marker, on every change of ``locked``, ``stopped``
or ``run_seen``, and after a line error or an overflow. Events that come while
a report is in flight are merged into the next one. After a lane reset the
receiver sends one report with ``locked`` = 0, ``stopped`` = 1 and
``run_seen`` = 0. A lane that is running sends at least one report per frame.

On the core side the monitor takes a report when the synchronized request
differs from its acknowledge register. It copies ``report_data`` into its own
register, toggles the acknowledge, and applies the report three cycles later,
and only if the lane reset flag is still high.

Alignment sequence
------------------

.. list-table:: Alignment states
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - ``STOP``
     - all ``run_req`` low, 64-cycle settle window
     - the window has passed and every active lane has sent a report with
       ``stopped`` = 1 and ``run_seen`` = 0 after it, or is in reset
   * - ``FLUSH``
     - each active lane's read pointer steps one Gray step per cycle
       towards its synchronized write pointer
     - every active lane is out of reset and its pointers are equal
   * - ``WAIT_LOCK``
     - nothing
     - every active lane is locked, at least one lane is active, and
       ``cfg_valid``, ``cfg_run_enable`` and ``clear_done`` are high
   * - ``PICK``
     - four cycles to compute S and load ``start_frame``
     - always
   * - ``RUN``
     - ``run_req`` of the active lanes high from the next cycle, sets read
     - a realignment trigger

S is two frames past the largest frame number reported by the active lanes.
We compare frame numbers modulo 256 by taking signed 8-bit differences against
the lowest active lane. For example, with reported frames 255, 0, 0 and 255 on
lanes 0 to 3, the differences are 0, 1, 1 and 0, so S = 255 + 1 + 2 = 2.
The skew between lanes is at most 96 words, less than a frame, and a marker
is reported within a few lane cycles, so the largest reported number is at
most one behind the newest marker on any lane. Marker S is then still nearly
a frame ahead on the leading lane when its run request arrives, about 200 ns
after the pick, and further ahead on the others.

The channel counter is cleared in ``PICK`` and counts sets. Every receiver
starts writing at the first data word of frame S, so entry k after the flushed
pointer of every active buffer holds sample k of frame S, and the counter
names its channel.

Reading a set
-------------

``set_ready`` is high in ``RUN`` when every active buffer is non-empty (read
and write Gray pointers differ), no active lane is in reset and no
realignment trigger is present. The scheduler decides a set one cycle before
``set_start``, so a set decided in the cycle of a trigger would arrive in
``STOP``. We hold ``set_ready`` low in that cycle to avoid it, because the
active lanes may already have changed and a lane that is joining can have an
empty buffer.

.. list-table:: Set timing, frame cycle 0 is the cycle with ``set_start`` high
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - ``buf_rd_en`` = ``set_start``, ``buf_rd_addr`` from the read pointer
       flops, pointers of the active lanes step at the end of the cycle
   * - 1
     - SRAM data valid, captured in the flops at the macro pins
   * - 2
     - ``composite`` registered, zero for lanes that were not active in cycle 0
   * - 3
     - ``composite`` valid until cycle 3 of the next set

A ``set_start`` that arrives outside ``RUN`` reads the SRAMs but steps no
pointer, and its composite is zero.

Realignment
-----------

Any of the following in ``FLUSH``, ``WAIT_LOCK``, ``PICK`` or ``RUN`` sends the
core to ``STOP``. The run requests drop in the same edge. Since ECO 1
``ev_realign``, which ``CNT_REALIGN`` counts, pulses only while ``clear_done``
is set; release 1.2 pulsed it on every realignment.

* A report from an active lane with ``line_error`` or ``overflow`` set.
* The reset flag of an active lane going low.
* A change of ``active_lanes``, which covers a lane being enabled, disabled,
  timed out or rejoining.
* In ``PICK`` or ``RUN`` only, ``cfg_valid`` or ``cfg_run_enable`` low, or a
  report from an active lane with ``locked`` = 0.

The release of a lane reset is no trigger. The reset lane stays in
``active_lanes``, so ``FLUSH`` waits until it has reported after the release
and ``WAIT_LOCK`` until it has locked, and the core then picks S for all
active lanes with no second realignment. A lane held in reset for longer than
the timeout leaves ``active_lanes`` and later rejoins, and each of these
changes is a realignment of its own.

Triggers in ``STOP`` change nothing, since the stop reports already collected
stay valid while all run requests are low. ``ev_line_error`` and
``ev_overflow`` count reports from enabled lanes, and ``ev_timeout`` counts
timeouts. Each carries the number of lanes with an event in the cycle (0 to
4), so reports from several lanes in one cycle all count. ``ev_realign`` is a
single pulse however many lanes caused the realignment.

Lane timeout
------------

Each monitor counts core cycles since the last report it applied. An enabled
lane that is silent for 5,840 cycles is timed out. That is 41.7 us, just over
four frames. The lane loses its lock status,
``lane_timed_out`` is set, ``ev_timeout`` counts it, and the lane leaves
``active_lanes``, so the other lanes realign without it. A lane in reset sends
no reports, so a lane held in reset times out in the same way.

A timed-out lane keeps its run request low. It rejoins only after a report
with ``stopped`` = 1 and ``run_seen`` = 0 followed by a later report with
``locked`` = 1. The rejoin changes ``active_lanes``, so the core realigns and
flushes that lane's read pointer before it picks S. Disabling a lane clears
its timeout.

Crossings
---------

Every crossing bit passes through ``sync_bits``. Payloads are registered in the
source domain and held while they are used.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``wr_ptr_gray`` (9 bits per lane)
     - lane to core
     - Gray register, 4-stage synchronizer
   * - ``rd_ptr_gray`` (9 bits per lane)
     - core to lane
     - Gray register, 2-stage synchronizer
   * - ``report_req``, ``report_ack``
     - both ways
     - 2-stage synchronizer
   * - ``report_data``
     - lane to core
     - held, captured with an enable from the synchronized request
   * - ``run_req``
     - core to lane
     - 2-stage synchronizer
   * - ``start_frame``
     - core to lane
     - held, captured on the rising edge of the synchronized run request
   * - ``lane_rst_n`` ports
     - pin to core
     - 2-stage synchronizer as data, reset value 0

Both Gray pointers are plain flop outputs with no logic after them, and they
move at most one Gray step per clock of their own domain.

Hazards
-------

Stop report ahead of the last pointer step (DR-2)
   When the run request drops in the lane cycle in which a sample completes,
   the sample is still written and the pointer makes one more step. ``stopped``
   rises two lane cycles after that step, and the report leaves one edge
   later, while the step needs at most five core cycles through the
   synchronizer. The core therefore flushes to the final pointer.

Stale reports after the drop
   A report formed before the lane saw the dropped request can still arrive
   in ``STOP``. The lane sees the drop within three lane cycles (28 core
   cycles), and a report needs about eight core cycles from the lane register
   to the monitor state, so only reports applied after the 64-cycle settle
   window count.

Lane reset assertion
   A lane reset asserts the lane flops at once, so the write pointer jumps to
   zero with no Gray sequence. The core sees the reset only as data through a
   2-flop synchronizer, and the write pointer synchronizer has 4 stages, so the
   flag is always at least one cycle ahead of the jump. The flag removes the
   lane from ``set_ready`` and, if the lane is active, sends the core to
   ``STOP`` before the jumped pointer is visible. The lane counts as in reset
   until its first report after the release. No set after the reset can read
   an entry written before it (DR-11). The reset must stay low for at least
   three core cycles (21 ns) for the flag to be seen.

Report register reset under the core
   A lane reset also clears ``report_data`` and ``report_req`` asynchronously,
   and the core may catch a changing payload. Because the monitor applies a
   report only three cycles after it was taken, and only while the reset flag
   is high, such a capture is dropped.

Lane clock that stops and returns (DR-1)
   A dead lane sends no reports, so ``STOP`` would wait for it forever. The
   timeout takes it out after four frames. With the skew at its 96-word limit
   the leading buffers fill about 3.3 frames after the stop, so in that case
   an overflow and a realignment come first, and the other lanes go on once
   the timeout has removed the lane. When the clock returns, the receiver
   still holds the old run request for two edges, so it can write up to two
   samples (the one it held and one in mid-frame). The lane is out of
   ``active_lanes`` then, so these entries are never read, and the flush at its
   rejoin skips them. The receiver stops at the third edge and must report
   stopped and then locked before it is used again.

Clock that stops for less than the timeout
   If a lane clock pauses during a realignment, the lane still holds the old
   run request. The core does not flush until that lane has itself reported
   ``stopped`` with ``run_seen`` = 0, so a pointer that moves when the clock
   comes back is never missed.

Core reset
   A core reset clears the read pointers and ``run_req`` at once. For about
   two lane cycles a receiver may compare its write pointer with a read
   pointer that is jumping to zero, so a spurious overflow report is
   possible. It is counted but does no harm, because the run request is
   already low and the core starts in ``STOP``. A report caught while a lane
   was changing its payload is followed within a few cycles by the lane's
   next report, and the core leaves ``STOP`` only after fresh stop reports
   from every active lane.

Verification
------------

The unit testbench in ``tests/unit/lanes`` runs four receivers, four
behavioural buffers and the deskew reader with Verilator
(``make -C tests/unit/lanes``). The lane clocks are 65.097 ns with offsets of
+100, -100, 0 and +50 ppm, the skews are 61, 37, 96 and 0 words, and frames
start at number 250 so the numbers wrap. A simple scheduler starts a set every
18 cycles when ``set_ready`` is high. Every data word carries its frame,
channel, lane and I or Q, and every set read in ``RUN`` must hold the same
frame and channel on every active lane, match ``set_channel``, follow the
previous set, start at channel 0 after each alignment, and be at most two
frames older than the frames on the lines. Inactive lanes must read zero. The
bench also checks that no entry is read before it is written or overwritten
before it is read, that each Gray bus moves one step at a time outside its own
reset, that ``report_data`` changes only with a request and ``start_frame``
only while every run request is low.

.. list-table:: Unit tests
   :header-rows: 1

   * - Test
     - Case
   * - ``normal``
     - 640 sets over 10.0 frames after the first alignment, no events
   * - ``line_error``
     - bad control word on lane 2, one line error, realignment
   * - ``lane_reset``
     - 300 ns reset of lane 1 in mid-traffic
   * - ``core_reset``
     - 100 ns core reset in mid-traffic
   * - ``run_drop``
     - eight run request drops, each right after lane 1 received a Q word,
       which hit the sample-write cycle 8 times (DR-2)
   * - ``lane_disable``
     - lane 3 disabled and enabled again
   * - ``clock_stop``
     - lane 2 clock stopped in mid-frame, timeout, three lanes go on, clock
       returns, lane 2 rejoins (DR-1)
   * - ``clock_stop_twice``
     - lane 1 clock stopped, timeout, return and rejoin, then the same for
       lane 3, with the skews (0, 96, 48 and 24 words) and offsets of the
       top-level ``lane_down`` run
   * - ``clock_pause``
     - lane 2 clock stopped for 3 us during a realignment
   * - ``broken``
     - lane 1 given S + 1, the set check must fail

A realignment takes two to four frames, most of it waiting for the lanes to
lock and for frame S. Each run takes well under a second.

``clock_stop_twice`` takes its settings from the command line, so the same
sequence can be run over other cases. ``+FIRST`` and ``+SECOND`` pick the two
lanes, ``+FIRST_WORD`` and ``+SECOND_WORD`` the data word at which each clock
stops, ``+STOP_DELAY`` a further delay in ns, and ``+SKEW0`` to ``+SKEW3``
(words) and ``+PPM0`` to ``+PPM3`` the lane settings. With
``+RESUME_AT_FRAME`` a returning lane sends idles up to the next frame start,
as the top-level lane driver does, instead of joining the stream in
mid-frame. For example, ``Vtb_lanes +TEST=clock_stop_twice +FIRST=2
+SECOND=0 +FIRST_WORD=97 +RESUME_AT_FRAME`` stops lane 2 and then lane 0.

The unit testbench in ``tests/unit/counters`` (``make -C tests/unit/counters``)
reads the counters through the register bank. Its ``lane_reset`` bench adds
``core_regs``, ``apb_regs`` and the top-level bench's APB master to the lanes
and the deskew reader of ``tests/unit/lanes``, with the same lane settings and
scheduler stand-in. It releases the resets in the order of the integration
notes (Resets section), sets ``CTRL`` to 0xF1 and then resets one lane at a
time in mid-traffic. For each reset it counts the ``ev_realign`` pulses and
reads ``CNT_REALIGN`` and ``CNT_TIMEOUT`` before the reset and five frames
after all four lanes run again. The ``wrap`` bench drives 65,537 realignment
events into ``core_regs`` and reads ``CNT_REALIGN`` after the 65,535th, the
65,536th and the 65,537th.

.. list-table:: Counter unit tests
   :header-rows: 1

   * - Test
     - Case
     - Result
   * - ``lane_reset``
     - lane 1 held 1.5 us, lane 2 held 30 ns, both released while the core
       is still in ``STOP``
     - one realignment each, 22 ns and 27 ns after the assertion, and no
       set without the reset lane
   * - ``lane_reset``
     - lane 0 held 20 us, released while the core waits in ``FLUSH``
     - one realignment, none at the release or the new lock, and all four
       lanes run again 19.4 us after the release
   * - ``lane_reset``
     - lane 3 held 50 us, past the timeout
     - three realignments, at the assertion, at the timeout 36.8 us after
       it and at the rejoin, and one timeout
   * - ``wrap``
     - 65,537 events
     - ``CNT_REALIGN`` reads 0xFFFF, then 0x0000 and 0x0001, with the other
       counters and ``IRQ_STATUS`` at 0

Size
----

Yosys generic synthesis and a mapping to the slow-corner SG13G2 library give
the counts below. The slowest register-to-register path of the deskew reader
is 3.2 ns at the slow corner without wires.

.. list-table:: Cell counts
   :header-rows: 1

   * - Module
     - Cells (mapped)
     - Flip-flops
   * - ``lane_rx`` (each)
     - 380
     - 121
   * - ``deskew_reader`` with four monitors
     - 2,244
     - 764

The composite path alone takes 256 of the reader's flip-flops (capture and
composite registers) and the 4-stage pointer synchronizers another 144.
