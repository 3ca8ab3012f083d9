Faenza-OCR verification
=======================

The top-level testbench drives one ``faenza_ocr`` instance through its ports
only. Four lane drivers send framed samples on their own clocks, an APB master
programs and reads the register bank, and a stream sink takes the audio words.
A checker compares every word with the reference model wherever the model can
know the track state, and applies property checks everywhere else. The bench
is written from the specification and the interface description, without the
unit RTL. It runs under ``signoff`` (Verilator, ``--binary --timing``) as
twelve runs selected by plusargs, on the RTL and on both netlists.

A second build of the same bench, ``tests/rtl_probes/run.sh``, binds checks
into the RTL and runs the same twelve runs on the RTL alone. It covers what
the ports cannot show, which is the timing exception on the track window
read-back and the fill of the elastic buffers (see Checks inside the RTL).

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Job
   * - ``tb/faenza_ocr_tb.sv``
     - ``faenza_ocr_tb``
     - clocks, resets, the design, the test cases, counters and status checks
   * - ``tb/lane_driver.sv``
     - ``lane_driver``
     - one lane: clock with its ppm offset, frames on the common 96 kHz grid,
       skew, idles, injected line errors, frames without markers, stopped or
       late clock, sample delivery times, the marker from which the lane may
       lock again after a fault
   * - ``tb/apb_master.sv``
     - ``apb_master``
     - APB3 transfers, wait-state count, unknown-response check
   * - ``tb/stream_sink.sv``
     - ``stream_sink``
     - ``aud_ready`` (steady, stalled or random) and the handshake rules
   * - ``tb/stream_checker.sv``
     - ``stream_checker``
     - model streams, channel order, sample delivery, planned lanes
   * - ``model/vectors.py``
     - generator
     - lane samples, expected streams, window trial words, register settings
   * - ``tb/rtl_probes.sv``
     - ``window_read_check``, ``buffer_watch``, package ``rtl_probe_state``
     - checks bound into ``scheduler`` and ``faenza_ocr``, only in the RTL
       probe build
   * - ``tests/rtl_probes/run.sh``
     - script
     - builds the bench with ``tb/rtl_probes.sv`` and
       ``-DFAENZA_RTL_PROBES`` on the RTL of ``design.json`` and runs every
       run of it; ``kit_cells.sv`` beside it models the two kit cells that
       the RTL instantiates; ``PROBE_RTL`` replaces the RTL file of its own
       name with a copy, to show a check failing

The generated files are in ``tests/cases`` and are rebuilt with
``make vectors``. The generator also runs each expected stream against the lane
plan below and prints how many words fall outside it, which must be zero.

Stimulus
--------

Every lane sends frame n at ``400 ns + n x 10.4167 us`` plus its own skew of 0
to 96 word times, counted from the moment the run sets up its lanes (time 0,
except in the registers run, which first runs its test-mode reset). The lanes
are thus tied to one time base while each clock runs at its own rate (+100 or
-100 ppm, two lanes each in the workload). A frame is placed on the first
rising edge after its start time. Idles are inserted at random (15% while the
frame still has room) and, in the lane reset runs, two idles also stand
between the I and Q word of every lane 0 sample. The first frame number is
chosen per run, so that the numbers wrap from 255 to 0 near an alignment in
several runs.

The samples are synthetic AM stations, generated for 96 frames, which is
longer than any run. With the earlier 48 frames the stimulus wrapped inside
the longer runs, every carrier jumped in phase at the wrap and an equal-level
channel changed lanes after it. Channel c has its main station on lane
``c mod 4``. The other lanes receive it at 0.2, 0.4 and 0.1 of the main level,
by their distance from the main lane, so the planned lane is always clear, also
when one lane is inactive. Neighbouring channels sit at alternate slot start
frequencies (-2.5 and +2.5 kHz), so a lane that slips by one channel loses its
carrier instead of tracking the neighbour. Two kinds of channel are special:

* climax channels (``c mod 8 = 3``) carry a second station 5 kHz away at 0.7
  of the main level on every lane, so the main lane holds two offset carriers;
* equal-level channels (``c mod 16 = 9``) carry station A on the main lane and
  station B on the next lane. B starts 0.45 dB under A and steps to 0.42 dB
  over it at frame 12, so without hysteresis the choice would move.

Each run sees only about 30 samples of a channel, so the bench programs fast
loop gains (``LOOP_GAIN`` 0x00040904) and a lock threshold of 256, below the
weakest planned carrier (0.4 of the main level). With them the model locks
every planned carrier within six frames of an alignment.

.. list-table:: Scenarios (rows of ``tests/cases/scenarios.hex``)
   :header-rows: 1

   * - Scenario
     - Lanes
     - Settings
   * - base
     - 0xF
     - fast loop gains, ``LOCK_THRESHOLD`` 256, the rest at reset values
   * - lane2_off
     - 0xB
     - as base, lane 2 disabled
   * - alternate
     - 0xF
     - ``LOCK_THRESHOLD`` 400, ``HYST_MARGIN`` 96, ``LOOP_GAIN`` 0x00040804
   * - reset_values
     - 0xF
     - the model's defaults, used only for the reset-value checks

Checks
------

Model streams. After a core reset the track words and the selection state are
known, but the start frame S of the alignment is not visible at the ports. The
generator therefore writes the expected stream for each candidate S (1 to 8 for
the first alignment, 12 to 20 after the mid-run core reset). When an epoch
starts, the checker keeps the candidates within two frames of the newest frame
whose channel 0 every active lane had delivered, and drops each candidate at
its first differing word. A word that no candidate matches is a failure. After
any other realignment the tracks are kept and the model cannot follow, so
those epochs get property checks only.

Channel order. Words of an epoch carry channels 0, 1, 2 and so on modulo 64.
A new epoch must start at channel 0, and only when the test case has armed a
realignment. Gaps are allowed only in the back-pressure run, where they are
counted against ``CNT_DROP``.

Sample delivery. The checker knows the frame and channel of every word and
requires that every active lane had delivered that sample, out of reset and
outside a broken frame, before the word appeared. A set that uses a buffer
entry the lane never wrote, such as the stale sample of DR-11, fails here.

Planned lanes. Once enabled (six frames into the first epoch), a word with a
locked carrier must name the planned lane of its channel for the active lanes.
An equal-level channel must keep the lane it chose six frames into each epoch
for the rest of that epoch (DR-5). A realignment moves the carrier phase
against the NCO, and the model itself then re-chooses on these channels, so
the choice is recorded afresh in every epoch.

Handshake. While ``aud_valid`` is high and ``aud_ready`` low, the word must
stay. ``aud_valid`` must be low during ``core_rst_n`` and never unknown after
reset. APB responses must not be unknown, and every access other than
``TRACK_CMD`` must complete in its first access cycle.

Lock after a fault. A lane that loses its lock must see two markers with
consecutive numbers, and a correct frame between them, before it locks
again. The lane driver records the marker from which a new lock is possible.
After a bad control word or a 129th data word that is the second marker that
follows. After an early marker or one with a wrong number it is the next
marker, because the faulty marker can start the new pair. After a lane reset
or a returning clock it is the second marker presented after the event. From
1 us after the event, which covers the report and snapshot delays, until that
marker, ``STATUS`` is read every 100 ns and must show the lane unlocked, and
a timed-out lane must also still show ``lane_timed_out``.

Timeout without markers. At the end of the line error run lane 0 keeps its
clock but sends an idle in place of each marker. The first such frame ends in
a line error, and from then on the unlocked lane has nothing to report.
``STATUS.lane_timed_out`` must show it within six frames of the first unmarked
frame, though not sooner than 5,840 core cycles after its last marker, with
``irq``, ``IRQ_STATUS.timeout``, one more ``CNT_TIMEOUT`` and no overflow. The
other lanes must then align without it. When the markers return, the lane
must stay out and unlocked until its second marker, and then rejoin.

Late lane clock. In the lane reset runs the clock of the reset lane starts one
frame after the core is up. Its reset has cleared the receiver without a
clock edge, so the lane has nothing to report, and ``STATUS`` read every
200 ns over that frame must show it unlocked. The simulator applies an
asynchronous reset only at an edge, so the bench starts every reset high and
lowers it at 1 ns, before the first clock edge.

Overflow bound. A buffer holds 256 entries, so a lane must report an overflow
when a sample arrives with 256 entries unread. In the long hold of the
back-pressure run the bench knows the read point from the model stream (start
frame times 64 plus the sets read) and the samples that lane 1 has delivered.
When ``CNT_OVERFLOW`` moves, lane 1 may have offered at most 272 samples past
the read point (256 plus 16 for the report and snapshot delays). The other
lanes trail by 80 to 96 words and stop when the run requests drop, so a lane
1 that never reported would show the overflow only some 34 samples later,
when the next lane fills.

Track clear after a core reset. A core reset placed one to four pclk cycles
after a burst of ``SLOT_FREQ0`` to ``SLOT_FREQ3`` writes, while a transfer is
still in flight, must be followed by a clear that uses the register values.
Sixteen words of every lane (channels 0, 1, 62 and 63, every slot) are read
after ``clear_done`` and must hold phase 0, frequency fraction 0, amplitude 0
and exactly the slot's ``SLOT_FREQn``.

Test-mode reset. The registers run starts in test mode with ``scan_en`` low,
from the power-up state. In test mode the reset ports drive the flops directly
and every domain runs on ``scan_clk``, so a synchronizer or handshake flop that
the reset does not clear keeps its power-up value into the first ``scan_clk``
edge. The resets fall at 1 ns with no clock edge. The core and the lanes are
released first and run alone for 320 ``scan_clk`` cycles of 40 ns, while
``presetn`` is still low. The core holds no configuration copy then, so
``aud_valid`` must stay low, and ``irq``, ``pready``, ``pslverr`` and
``prdata`` must stay low with the bank in reset. After ``presetn`` is
released, ``STATUS`` is read back to back until it reads 0x0000000B. It must
never show the core aligned or a lane locked or timed out, and
``STATUS.clear_done`` must not be set within 256 ``scan_clk`` cycles of the
release, because the clear waits for the bank's first copy and then takes 256
cycles. Every register must then hold its reset value, with ``IRQ_STATUS``
and ``irq`` at 0 and every counter at 0 except ``CNT_REALIGN``, which must
read 1 in release 1.2's bench. The core has waited longer than its 64-cycle
stop window when the copy arrives, and the copy's lane enables, from none to
all four, are a change of the lane enables. ECO 1 stops counting that change,
and its bench expects 0 (ECO 1 bench, below). The bench then stops ``scan_clk``, lowers ``test_mode``
while every domain is held in reset, and goes on with the run.

On the RTL ``STATUS.clear_done`` rose 270 cycles after the release. A core
that takes a copy before the bank has sent one, such as one whose
configuration request synchronizer kept a 1, has its clear done before the
bank is released, and ``CNT_REALIGN`` then stays at 0 from the all-ones start.
On the synthesis netlist of the RTL at commit bf8fff3, sign-off's gatesim
passed the registers run and the eleven others from all four starts, with the
clear done after the same 270 cycles.

Track window trials (DR-3 and second review, case 4). In the first epoch of
the registers run, 64 trials each write a distinct word to one track word,
channel ``9t + 5 mod 64``, lane ``c mod 4`` and slot ``(c / 4) mod 4``. The
write is issued 0 to 21 pclk cycles after the word two channels ahead of the
target, so it lands before, during and after the target's set. The word is
read back after the next set of that channel. The generator provides, for each
candidate S and frame, the word after the write was taken by both sets, by the
later set only, and the word if the write had been lost. A lost write, or a
set that used half of it, fails. Channels under trial are left out of the
model and lane checks from then on. The bench cannot see the frame cycle in
which a write lands, so the coverage of all 18 cycles is statistical: the
pclk steps of 2.8 core cycles and the drifting phase between the clocks spread
the 64 trials over the frame.

Skew and ppm figures. The workload run ends with a result table, and every
figure in it is checked against its bound. The bench measures each lane
clock at its port from the number of rising edges and the time from the
first to the last, and gives the offset from 15.36 MHz. The offsets must lie
within +/-100 ppm and the run must reach both ends, both to 0.01 ppm, which
is the resolution of the measurement. A lane's starting skew is the time
from the earliest lane's marker to its own marker of the first frame that
every lane sent, in word times. The largest must be 96 words to the nearest
word. A marker goes out on the first rising edge after its frame start, so a
measured skew can be up to one word off the programmed one (96.2 words on
lane 1). The run must end within 50,000 core cycles, every audio word must be
compared with the model, ``CNT_OVERFLOW`` must not move, and the set interval
must be at most 18.00 cycles as printed.

A buffer cannot be seen at the ports, but the samples that a lane has
delivered past the newest one seen at ``aud_data`` can. The buffer never
holds more than that, so this held count bounds the fill from the ports, in
every build. Its highest value must be at most 256, and its lowest must not
be negative, which is the sample delivery check again. Sets that use a sample
a lane had not delivered are also counted per lane as late sets.

Checks inside the RTL
---------------------

The sign-off design check refuses a bench that binds into the design or
names anything under ``dut``, and a netlist has none of the internal names.
The checks in ``tb/rtl_probes.sv`` are therefore never in ``design.json``.
``tests/rtl_probes/run.sh`` compiles them with the bench and defines
``FAENZA_RTL_PROBES``, which switches on the bench code that reads their
results. Without the define the preprocessor leaves that code out, so the
sign-off runs on the RTL, on both netlists and in the mutant builds see the
port-only bench. A sign-off run cannot tell the bench whether it drives RTL
or a netlist, because both builds get the same defines (``FUNCTIONAL`` and
``UNIT_DELAY``) and the netlist's own mark is printed only after the run has
ended. So the probes are kept out of those builds altogether rather than
switched off at run time.

Window read-back timing. The constraints declare a multicycle path (setup 3,
hold 2) from ``u_scheduler.win_lane_q`` to ``u_scheduler.win_rdata``.
``win_lane_q`` is loaded at a window grant, and ``win_rdata`` loads
``track_q[win_lane_q]`` in the cycle when ``win_stage[2]`` is high, three
edges later. ``window_read_check`` is bound into every ``scheduler``. In each
cycle c with ``win_stage[2]`` high it requires that ``win_lane_q`` had the
same value in cycles c-2, c-1 and c, all three out of core reset, and prints
``BENCH FAIL`` otherwise. It counts the loads it checked, and the bench
counts the window reads that the bank accepted (a ``TRACK_CMD`` read without
``pslverr``). At the end of every run the bench fails if the check is not
bound exactly once, if reads ran and no load was checked, or if the two
counts differ. The core_reset run checks 517 loads and the registers run 64.
The other runs make no window read.

Buffer fill. ``buffer_watch`` is bound into ``faenza_ocr`` and is switched on
by the workload. On every ``core_clk`` edge while the reader is aligned, it
takes each active lane's fill as the receiver's binary write pointer less the
reader's binary read pointer, modulo 512. The lowest fill is taken at set
reads and must be at least 1, because a read of an empty buffer is an
underflow. The highest must be at most 256, and at most the held count seen
at the ports, which checks that figure too. An overflow is a lane clock edge
with the receiver's ``overflow_event`` high, and there must be none. Fill,
overflows and underflows per lane can only be observed in the RTL. A netlist
shows only the held count, the late sets and ``CNT_OVERFLOW``, which is one
count for all lanes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Case
     - Covers
   * - ``+test=workload``
     - skews 0, 96, 40 and 72 words, lanes at +100, +100, -100 and -100 ppm;
       model streams for every word; a hold of three frames once
       ``STATUS.drained`` is set; mean core cycles per word over 256 words of
       the backlog, printed as ``FIGURE set_interval_cycles``; every error
       counter and ``IRQ_STATUS`` unchanged; the result table of the skew and
       ppm run, each figure against its bound
     - aligned sets at full load with skew and ppm (job-specific
       deliverables), DR-4, DR-5, second review case 6, activity for power
   * - ``+test=lane_reset +lane=N`` (N = 0 to 3)
     - the reset lane's clock starts one frame after the core is up, and the
       lane must show unlocked until then; it is the last to deliver (96
       words of skew); reset in
       mid-frame, released so that a marker is the first word after it;
       realignment, planned lanes, audio continues, status and counters, no
       line error; then a 30 ns reset between two lane clock edges, with the
       same checks; then the lane clock stops in mid-frame until the lane times
       out and comes back, as in the lane-down run; lock after each event
     - DR-11, lane reset alone with an access in the first cycle after it,
       the shortest lane reset, a lane clock that starts late, DR-1 and the
       timeout on every lane
   * - ``+test=core_reset``
     - alternate settings; core reset for 50 cycles in mid-traffic;
       ``TRACK_CMD`` in the first pclk cycle after the release must get
       ``pslverr``; the next epoch must match the model with the alternate
       settings; two slots of lane 3, channel 11 (climax) must hold carriers
       at least 2000 frequency units apart; then, with ``run_enable`` clear,
       eight core resets of 3 to 17 core cycles inside configuration
       transfers, each followed by the track clear check, and audio again
     - DR-6, second review case 2, core reset alone and inside a
       configuration transfer
   * - ``+test=apb_reset``
     - alternate settings; ``presetn`` in mid-traffic with ``pready`` low
       throughout; ``CTRL`` read in the first cycle after it; every register
       at its reset value; audio stops and ``STATUS.aligned`` falls; base
       settings with lanes 0 to 2 then give audio on the planned lanes
     - DR-6, register-bank reset alone
   * - ``+test=line_error``
     - a bad control word on lane 1, a missing frame on lane 2, a short
       frame on lane 3, a bad control word on lane 2 and a frame of 129 data
       words on lane 0, one after another; lock after each fault;
       ``CNT_LINE_ERR``, ``CNT_REALIGN``, ``IRQ_STATUS.line_error``, ``irq``
       and its clear; then lane 0 sends frames without markers while its clock
       runs, until the others have aligned without it: timeout, its bounds,
       flags and counters, and the rejoin after the second marker
     - line errors and realignment, timeout of a lane whose clock runs
   * - ``+test=backpressure``
     - lane 1 leads by 80 to 96 words; ``aud_ready`` low for 40 set times,
       then random; queue depth, dropped words against ``CNT_DROP``,
       ``IRQ_STATUS.drop``, ``irq`` with ``IRQ_ENABLE``, write-one-to-clear;
       then a hold from ``STATUS.drained`` until ``CNT_OVERFLOW`` moves, which
       must be after three frames and within the overflow bound, with
       ``IRQ_STATUS.overflow``, ``irq``, exactly one overflow and a
       realignment
     - output back-pressure, buffer overflow
   * - ``+test=registers``
     - a reset in test mode from the power-up state, the core released ahead
       of the bank, ``STATUS``, reset values and counters after it; then, in
       functional mode, reset values, read-write fields, read-only and
       write-one-to-clear registers, ten unmapped addresses, then the 64
       window trials
     - register map, DR-3, second review case 4, reset with the reset
       synchronizers bypassed
   * - ``+test=lane_down``
     - lane 2 disabled (model streams), then enabled; lane 1 clock stopped in
       mid-frame: timeout, ``STATUS.lane_timed_out``, ``irq``, audio on the
       other lanes; the clock returns and lane 1 rejoins through a
       realignment, unlocked and timed out until its second marker
     - DR-1, second review case 5
   * - ``+test=run_drop``
     - five drops of ``CTRL.run_enable``, stepped by 13 ns across a lane 1
       sample completion, each followed by re-enable, one realignment and
       the planned-lane check
     - DR-2

Results
-------

The runs below are from ``signoff run signoff/faenza_ocr.toml -j 3 --only
lock,design,bench`` on the working tree with this bench entry in
``design.json``. All three groups passed (bench 21 of 21 items, 26 s including
the build), with ``bench_set_interval_cycles = 18`` and ``bench_cycles =
48065``. The simulation of all twelve runs took 9.2 s. Times are wall-clock
seconds of each run, three at a time on a shared machine. The epoch count
includes channel-0 words that the checker took as a restart while a
realignment was armed. The registers row is from the same command at commit
bf8fff3, with the test-mode reset at the start of the run (bench 21 of 21
items, 32 s). The other eleven runs gave the same words, epochs and core
cycles there as in the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
     - Words
     - Compared with the model
     - Epochs
     - Core cycles
     - Result
   * - workload
     - 0.61
     - 1873
     - 1873
     - 1
     - 48,065
     - pass, ``set_interval_cycles`` 18.00
   * - lane_reset, lane 0
     - 1.16
     - 2767
     - 793
     - 8
     - 95,889
     - pass, 1 overflow, 1 timeout
   * - lane_reset, lane 1
     - 1.21
     - 2769
     - 800
     - 8
     - 95,872
     - pass, 1 overflow, 1 timeout
   * - lane_reset, lane 2
     - 0.81
     - 2784
     - 807
     - 8
     - 95,872
     - pass, 1 overflow, 1 timeout
   * - lane_reset, lane 3
     - 0.94
     - 2787
     - 813
     - 8
     - 95,872
     - pass, 1 overflow, 1 timeout
   * - core_reset
     - 0.95
     - 1455
     - 1326
     - 3
     - 78,324
     - pass, 8 resets in transfers
   * - apb_reset
     - 0.53
     - 1047
     - 530
     - 2
     - 37,487
     - pass
   * - line_error
     - 0.73
     - 2737
     - 436
     - 14
     - 107,541
     - pass, 5 faults, lane 0 timed out 7,412 core cycles after its last
       marker
   * - backpressure
     - 0.55
     - 999
     - 869
     - 2
     - 38,992
     - pass, 8 words queued, 31 dropped and counted, overflow at 260 samples
   * - registers
     - 0.62
     - 1408
     - 814
     - 1
     - 41,145
     - pass, clear done 270 ``scan_clk`` cycles after ``presetn`` in test
       mode, 64 window trials
   * - lane_down
     - 0.57
     - 2358
     - 642
     - 5
     - 76,917
     - pass, 1 overflow, 1 timeout
   * - run_drop
     - 0.80
     - 1951
     - 390
     - 6
     - 71,084
     - pass

Every lane reset gave one realignment, as the interface description says. A
trace of ``ev_realign`` in the four lane_reset runs at commit cc88335 showed
one pulse three core cycles after each assertion, for the first reset (held
3.2 to 5.3 us, up to the marker after 1.5 us) and for the 30 ns reset, and
none at the release or when the lane locked again. All four lanes then
aligned together. Both releases fall while the core is still stopping, where
a realignment would join the one in progress, so the bench cannot tell a
counted release from none and accepts one or two. The counter unit bench
(lane alignment, Verification section) releases a 20 us reset while the core
waits in ``FLUSH`` and requires exactly one.

When a lane clock stops the leading buffers overflow once before the
timeout. The timeout (5,840 cycles) equals four frames, the buffer depth, and
the leading lane is up to 48 samples ahead, so this follows from the
specification's numbers and the bench allows one overflow for each stopped
clock. In the long hold lane 1 reported its overflow 35.7 us into the
hold, with 260 samples offered past the read point. Lane 0 without markers
timed out 7,412 core cycles after its last marker. That is one frame of 1,458
cycles to the first unmarked frame and its line error, the 5,840 silent
cycles after the last report, and the report and snapshot delays. The line
error dropped the run requests at once, so unlike a stopped clock it brought
no overflow before the timeout.

Skew and ppm run
----------------

The specification's own run is the workload. Lanes 0 to 3 run at +100, +100,
-100 and -100 ppm with skews of 0, 96, 40 and 72 words, all four lanes are
active at full load, and a hold of three frames builds the backlog on which
the set interval is measured. Three runs gave the figures below, all of the
bench at commit 257b69e in a clean clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - RTL with probes
     - ``tests/rtl_probes/run.sh``
     - 12 of 12 runs passed, the only source of the fill, overflow and
       underflow figures
   * - RTL, sign-off
     - ``signoff run signoff/faenza_ocr.toml -j 6 --only
       lock,design,bench,mutants``
     - bench 21 of 21 items, the same port figures as the probe build
   * - netlist of run wire_model
     - ``signoff run signoff/faenza_ocr.toml -j 6 --only
       lock,design,gatesim -D flow=DIR``, with ``DIR`` the flow build of run
       wire_model
     - gatesim 24 of 24 items, the same table from all four starts on both
       netlists

The netlist run takes the final netlist that sign-off writes from the
``6_final.odb`` of run wire_model, which was placed and routed from the
frozen RTL. The gatesim checks of the sign-off of runs closure and release,
on the netlists of the changed carrier pipeline, printed the same table from
every start (24 of 24 items each; for run release, both of its sign-off
runs), so the netlist columns hold for all three runs. The gatesim check of
runs release2, release3 and release4, with the test-mode reset, passed 24 of
24 items each on their synthesis and final netlists; its tables were not compared with these. Clock
periods and skews are the bench's own stimulus measured at the ports, so they
are the same in every build.

.. list-table:: Lanes (fill, overflows and underflows from the RTL probes)
   :header-rows: 1

   * - Lane
     - Clock period, offset
     - Starting skew (words)
     - Fill, lowest at a read to highest
     - Overflows, underflows
     - Held at the ports, RTL
     - Held at the ports, netlist (runs wire_model, closure and release)
   * - bound
     - within +/-100 ppm, both ends reached
     - largest 96, to the nearest word
     - at least 1, at most 256 and at most the held count
     - 0, 0
     - 0 to 256
     - 0 to 256
   * - 0
     - 65.0977 ns, +100.00 ppm
     - 0.0
     - 33 to 230
     - 0, 0
     - 34 to 232
     - 34 to 232
   * - 1
     - 65.0977 ns, +100.00 ppm
     - 96.2
     - 1 to 192
     - 0, 0
     - 0 to 194
     - 0 to 194
   * - 2
     - 65.1107 ns, -100.00 ppm
     - 40.4
     - 17 to 216
     - 0, 0
     - 19 to 218
     - 19 to 218
   * - 3
     - 65.1107 ns, -100.00 ppm
     - 71.6
     - 5 to 204
     - 0, 0
     - 6 to 206
     - 6 to 206
   * - all lanes
     - -100.00 to +100.00 ppm
     - 96.2
     - 1 to 230
     - 0, 0
     - 0 to 232
     - 0 to 232

.. list-table:: Run totals
   :header-rows: 1

   * - Figure
     - Bound
     - RTL
     - Netlist (runs wire_model, closure and release)
   * - core cycles
     - at most 50,000
     - 48,065
     - 48,065
   * - sample sets checked
     - every one against the model
     - 1,873, all against the model
     - 1,873, all against the model
   * - late sets
     - 0
     - 0
     - 0
   * - ``CNT_OVERFLOW``
     - unchanged
     - +0
     - +0
   * - set interval (``bench_set_interval_cycles``)
     - at most 18 core cycles
     - 18.00
     - 18.00

Lane 0 leads, and its buffer peaks at 230 entries at the end of the hold,
under the 240 that the specification allows for. The hold began with about
38 entries in that buffer (230 less the 192 samples of three frames), fewer
than the 48 of a full skew, because it starts only once ``STATUS.drained`` is
set. Lane 1 trails by 96 words and is the lane the reader waits for, so its
buffer holds a single entry at some set reads. The held count less the fill
is the number of sets that have been read but whose words have not come out
yet. At the peak it is two on every lane.

Mutation check
--------------

The draw is the one of the earlier rounds. The table gives the mutants that
three versions of the bench caught. The second column is the bench with the
lost-marker and late-clock checks, from ``signoff run
signoff/faenza_ocr.toml -j 3 --only lock,design,bench,mutants`` (251 s for the
mutants). The third is the bench with the test-mode reset, from ``signoff run
signoff/faenza_ocr.toml -j 4 --only lock,design,bench,mutants`` at commit
bf8fff3 (285 s for the mutants).

.. list-table::
   :header-rows: 1

   * - Draw
     - Without the lost-marker and late-clock checks
     - With them
     - With the test-mode reset
     - Needed
   * - all modules
     - 27 of 30
     - 28 of 30
     - 29 of 30
     - 26
   * - control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 14

Checks of earlier rounds catch these mutants:

* the lane 3 timeout that never fires (lane reset run of lane 3, the lane
  never times out and the core waits for it),
* lane 2 keeping its frame state after a bad control word (line error run,
  lane 2 locks at the first marker),
* a timed-out lane 0 taking lock reports before its stop report (lane reset
  run of lane 0, the lane shows locked while timed out),
* lane 1 without buffer-full detection (back-pressure run, the overflow shows
  only at 292 samples),
* an inverted report acknowledge of lane 2 (lane reset run of lane 2).

The lost-marker and late-clock checks caught two more:

* the lane 2 reset synchronizer whose output flop has no reset (lane reset run
  of lane 2 from the all-ones start). With the lane clock not yet running,
  the receiver keeps its start state, and the core takes its report register
  as a lock report, so ``STATUS`` shows lane 2 locked in the first read.
* lane 0 taking every cycle for a change of its lock state while unlocked
  (line error run). The lane then reports without pause, never times out and
  holds the core in its realignment.

The run at commit 257b69e, with the result table of the workload, gave the
same figures (28 of 30 and 20 of 20, in 118 s for the mutants) and the same
two survivors, and so did the same command with ``-j 4`` at commit 3b93bb8
(288 s for the mutants). Those port checks did not catch them, and the RTL
probes cannot, because the mutant builds never include them and neither
survivor touches the window read-back or the buffers.

The test-mode reset catches the first of the two:

* the second flop of the core-side synchronizer of the configuration request
  without its reset (sign-off mutant 15, registers run from the all-ones
  start). The first flop still has one, and in functional mode the core reset
  synchronizer keeps the core in reset for two ``core_clk`` edges after any
  release. At each of them the second flop loads the first one's zero, so
  both are zero whenever the core leaves reset. The twelve runs from zero and
  all-ones starts without the test-mode reset gave the same audio words, APB
  responses and ``irq`` edges with and without this mutant. So did 1,880 core
  resets in scratch copies of the bench, from 2 ns to six core cycles long
  and placed in steps of 0.1 to 0.7 ns across configuration transfers. In
  test mode no clock edge comes before the release, so the flop still holds
  its 1 at the first ``scan_clk`` edge. The core then takes its unreset
  payload register as a configuration copy while the bank is in reset, and
  its track clear runs. ``STATUS`` showed the clear done 18 cycles after
  ``presetn`` was released, and ``CNT_REALIGN`` read 0 because the all-ones
  copy had enabled every lane long before.

Release 2.2's configuration rule takes this catch away. The core now takes
a request only after it has seen it low while ``core_alive`` is high, 16
cycles after the release, and by then the second flop has loaded the
request's true value in every mode. The flop's reset no longer changes
anything that the core does, so mutant 15 survives the bench on release
2.2's RTL (``make check``: 28 of 30, 93.3%, and 20 of 20 in control) and no
test at the ports can catch it.

The other survivor is older, and no test at the ports can catch it either.

* The pipeline 1 clock-gate enable stuck at 1 only clocks pipeline 1 while it
  has no work. Its contexts and results carry valid bits, which are clear
  before the gate closes, and a window read keeps the gate open by itself,
  so no output changes. The twelve runs gave the same port traces with and
  without it. Counting edges of the gated clock would need a probe inside
  the design, which the sign-off design check refuses for the bench. In test
  mode both gates are held open by their test enable, so the test-mode reset
  cannot tell the two apart either.

Checks seen to fail
-------------------

Each check below was run once on a deliberately wrong input in a scratch copy
and failed as shown.

.. list-table::
   :header-rows: 1

   * - Check
     - Wrong input
     - Result
   * - model streams and equal-level pairs
     - ``HYST_MARGIN`` 0 in the base scenario, workload run
     - word at frame 4, channel 33 differs from the model; channels 41 and 57
       move between lanes 1 and 2
   * - window trials
     - expected trial words replaced by the lost-write words
     - every read-back flagged
   * - planned lanes
     - lane plan rotated by one lane
     - channel 1 selected lane 1, planned lane 2, and so on
   * - sample delivery
     - frame of each word taken one frame late
     - set of frame 4, channel 0 uses a sample lanes 0 and 1 had not delivered
   * - channel order
     - lane reset without an armed realignment
     - word for channel 0 follows channel 37
   * - timeout without markers
     - lane 0 reporting in every cycle while unlocked (sign-off mutant 101)
     - no timeout in 62 us, ``irq`` low, ``IRQ_STATUS`` 0x2, no alignment
       without lane 0
   * - timeout not too early
     - ``TIMEOUT_CYCLES`` 4,000 in a copy of the RTL
     - lane 0 timed out after only 5,564 core cycles without a marker
   * - late lane clock
     - lane 2 reset synchronizer output without reset (sign-off mutant 12),
       all-ones start
     - lane 2 shows locked before its clock has started, ``STATUS`` 0x40B
   * - window read-back timing
     - ``PROBE_RTL`` set to a copy of ``scheduler.sv`` that loads the
       inverted lane into ``win_lane_q`` at the grant and the right one a
       cycle later, so ``win_rdata`` still reads the right lane
     - every load flagged, 517 in core_reset and 64 in registers, for
       example "win_rdata loads with win_lane_q 1, after 2 and 1 in the two
       cycles before", while every functional check passed
   * - window check that cannot run
     - ``PROBE_FILE`` set to a copy of ``tb/rtl_probes.sv`` without the
       ``scheduler`` bind
     - every run fails with "the window read-back check stands 0 times in
       the design", and core_reset and registers also with "window reads
       ran, but the read-back check saw no load"
   * - buffer bounds
     - a hold of four frames in the workload
     - one overflow of lane 0 from the probe, ``CNT_OVERFLOW`` +1, up to 476
       samples held at the ports (the frame is lost after the
       realignment), set interval 22.92, 719 of 1,440 sets against the model
   * - test-mode reset
     - ``PROBE_RTL`` set to a copy of ``core_regs.sv`` whose configuration
       request synchronizer has a second flop without reset, registers run
       from the all-ones start (``+verilator+rand+reset+1``)
     - "test mode: track clear done 18 scan_clk cycles after presetn, before
       a configuration copy and a clear could finish", and ``CNT_REALIGN`` 0
       where 1 is expected. From the zero start the same copy passes.
   * - clock and skew bounds
     - lane 0 at +120 ppm and lane 1 at a skew of 100 words in the workload
     - "lane clock offsets of -100.002 to +120.000 ppm, outside +/-100 ppm"
       and "largest skew 100.2 words, the run needs 96"
   * - ``CNT_REALIGN`` wrap (counter unit bench, ``wrap``)
     - ``RTL`` set to a copy of ``rtl/`` whose ``core_regs.sv`` holds
       ``cnt_realign`` at 0xFFFF
     - "after 65,536 events: 08c reads 0000ffff, expected 00000000" and the
       same after 65,537 events
   * - one realignment per lane reset (counter unit bench, ``lane_reset``)
     - ``RTL`` set to a copy of ``rtl/`` whose ``lane_monitor.sv`` also
       raises ``reset_event`` at the release
     - "lane 0 reset held 20000 ns gave 2 realignment pulses and CNT_REALIGN
       +2, expected 1". The 1.5 us and 30 ns resets passed, since both
       releases fall in ``STOP``.
   * - return from scan (``SCAN_RETURN=1 tests/scan/run.sh``)
     - release 1.2's routed database, whose ``ID`` revision is 0
     - flush passed, then "SCAN RETURN FAIL: ID reads 4f430100, expected
       4f430101", with ``CNT_REALIGN`` 0
   * - tie report (``scripts/tie_report.py``)
     - run ``release4``'s final database, one tie cell per pin
     - "7,160 tie cells, more than --max-ties 2,000" and "47 tie nets over
       --max-distance 60 um, longest 102.84 um"
   * - spare report (``scripts/spare_report.py``)
     - run ``release4``'s final database, no spares
     - "no spare group" and "spare area 0.00% outside 2.5 to 3.5"
   * - spare flops in the floorplan check (``scripts/check_floorplan.py``)
     - a placed trial of release 2.0 with ``spare_g000_dfrbp0``'s clock moved
       from its tie net to ``spare_g000_dfrbp1``'s output
     - "FAIL every flop is a scan flop, spares aside: spare_g000_dfrbp1,
       spare_g000_dfrbp0"
   * - tied spare clocks in the constraint check (``flow/check_setup.tcl``)
     - the same trial
     - "unclocked: spare_g000_dfrbp0/CLK" and "1 other check_setup
       warnings", exit 1

During bring-up the delivery check also fired on a bench fault. Delivery
times were first taken by the checker when it saw the sample index change, and
Verilator evaluated that process only at the checker's next clock, so a
sample looked later than the word that used it. The lane driver now stamps the
time itself.

The late-clock check first fired on the bench too. From an all-ones start
lanes 0, 1 and 3 showed locked before their clocks ran, because their resets
were low from time 0 and so never gave an edge. The lane resets now fall at
1 ns, and every run passes from the all-ones start and three random starts.

ECO 1 bench
-----------

ECO 1's bench changes were made as part of ``eco/eco1.patch`` and are in
``tb/`` since release 2.0, which locks the bench as a whole. The bench expects
``ID`` to read 0x4F430101 wherever the bench checks reset values and after a write to
``ID``, and adds these checks of ``CNT_REALIGN``:

* registers run: after the test-mode reset, where the core leaves reset ahead
  of the bank, every counter reads 0. At the end of the run, with the run
  stopped and the lanes still sending, four reset orders follow: core first
  with the bank 3 us later, bank first with the core 3 us later, the core
  alone and the bank alone. After each, once ``STATUS`` shows the core alive
  and cleared, ``ID`` and all six counters are read and every counter must
  read 0.
* core_reset run: after the core reset in mid-traffic and the alignment that
  follows, ``CNT_REALIGN`` reads 0 and ``ID`` its new value.
* apb_reset run: a reset of the register bank alone in mid-traffic adds
  exactly one realignment, the clear of ``run_enable`` by the reset
  configuration.

The review of ECO 1 added cases at the end of four runs (design review,
ECO 1 review): causes during the track clear and more reset orders in the
apb_reset run, a dead lane with the core released first in the core_reset
run, ``ID`` read back to back in the registers run, and lanes switched off and
on and every lane timed out in the run_drop run.

``tests/release12_rtl/run.sh`` runs the bench on release 1.2's RTL (ECO 1's
RTL change reversed in a copy), and ``make check`` requires it to fail there
on the count and the ID alone. At commit ``c80f198`` (then as
``eco/frozen_rtl_bench.sh``) the registers, core_reset and apb_reset runs
failed, with 27 lines such as::

  BENCH FAIL: counter after the test-mode reset: 08c reads 00000001 (pslverr 0), expected 00000000 under mask 0000ffff at 26190000
  BENCH FAIL: core released ahead of the bank, counter 3: 08c reads 00000001 (pslverr 0), expected 00000000 under mask 0000ffff at 301860000
  BENCH FAIL: causes inside the track clear gave CNT_REALIGN 2 at 271620000
  BENCH FAIL: lane 2 stopped gave CNT_TIMEOUT 1 and CNT_REALIGN 2, expected 1 and 1 at 606920000
  BENCH FAIL: ID after a write: 000 reads 4f430100 (pslverr 0), expected 4f430101 under mask ffffffff at 32220000

and the nine other runs passed. On the patched copy all twelve runs pass.
The script itself was seen to fail when pointed at the patched RTL, where it
reported each expected failure as missing.

Release bench and repair bench
------------------------------

The locked bench expects release 1.3's ``ID``. ``tests/bench/prepare.sh``
copies ``tb/`` under ``build/bench`` and applies ``tests/bench/bench.patch``,
which sets ``ID`` to 0x4F430103 and sends the registers run on to the checks
of ``IRQ_STATUS[4]`` and ``IRQ_ENABLE[4]`` (full-word masks, the set with and
without its enable, the clear, a write of 1 across the set, ``presetn``, core
resets in and across ``presetn``, a reset shorter than one ``pclk`` cycle and
a long one). Sign-off runs that copy. ``tests/release21_rtl/run.sh`` runs it
on release 2.1's RTL (``tests/release21_rtl/release21.patch`` applied to a
copy of ``rtl/``), where it must fail on the ``ID`` alone, as it does::

  BENCH FAIL: ID of release 2.2: 000 reads 4f430102 (pslverr 0), expected 4f430103 under mask ffffffff at 323940000

The twelve runs cannot place events on the exact cycles that the faults
repaired in release 2.2 need, so those have a bench of their own,
``tests/repair/repair_tb.sv``, which drives the block through its ports with
the lane driver of ``tb/`` and a small APB master that times each access to a
given ``pclk`` edge. ``tests/repair/run.sh`` builds it once and runs five
tests. Each passes on ``rtl/``, and ``run.sh --expect-fail`` requires each to
fail on release 2.1's RTL with its own first failure.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test
     - Input and check
     - First failure on release 2.1's RTL
   * - ``start_frame``
     - Lanes 0 to 3 skewed by 0, 5, 9 and 15 words. Runs stopped 0.7 to
       0.3 us before a lagging lane's marker S - 1 by ``CTRL`` = 0xF0, by
       disabling one lane and by a ``presetn`` pulse, in 10 and 20 ns steps,
       249 realignments. When a receiver starts writing, its frame number
       must equal ``start_frame`` (read inside the RTL).
     - ``lane 1 began writing at marker cf, start frame d1``
   * - ``clear_config``
     - ``SLOT_FREQn`` written, a core reset 20 ns, 0.3 us or 3 us later, held
       0.2 to 1.2 us, other values written during it; and a core held in
       reset across ``presetn`` with values written before its release. All
       1,024 track words are read through the window after ``clear_done``.
     - ``track word lane 0 channel 0 slot 0 reads 0000111100000000, expected 0000800500000000``
   * - ``window_reset``
     - 120 core resets of 2.5, 8 and 17 ns placed in 1 ns steps around the
       setup phase of a ``TRACK_CMD`` write. The command must end with
       ``pslverr`` and the word must read as cleared 3 us after
       ``clear_done``.
     - ``trial 10: 2.5 ns core reset 0 ns after psel rose, TRACK_CMD write done after the clear``
   * - ``status_stale``
     - Lanes running and aligned, core resets at six ``pclk`` phases, and
       ``STATUS`` read back to back so that reads end at every edge from the
       second to the seventh after the assertion. A read with bit 0 at 0 must
       show bits 1 to 3 and 8 to 15 at 0.
     - ``STATUS reads 00000f0c in the read ending at edge 4``
   * - ``event_counts``
     - Four lanes enabled with no lane clock for 5,840 + 900 core cycles:
       ``lane_timed_out`` 0xF, ``CNT_TIMEOUT`` 4, ``CNT_REALIGN`` 1. Then bad
       control words on two and on four lanes at the same lane edge:
       ``CNT_LINE_ERR`` +2 and +4, ``CNT_REALIGN`` +1 each.
     - ``no lane clock: CNT_TIMEOUT 1 after four lane timeouts, expected 4``

The ``pslverr`` check of ``window_reset`` never fires on either RTL. It was
seen to fail once on a throwaway copy of the RTL that drops ``pslverr`` on an
aborted command, and ``CNT_REALIGN``, the start of every lane at S in the
last alignment and the run's continuation after each stop have likewise
passed on both RTLs. Each test takes under three seconds.

Open points
-----------

* A lane that slips by one channel after a run-enable drop (DR-2) can only be
  caught by the planned-lane check, because the kept track words are unknown
  to the model. The model shows that this check catches a slip of lanes 1 and
  3 within four to six frames, lane 2 only sometimes within eight frames, and
  a slip of lane 0 not within eight frames. The drop is stepped across the
  sample completion but cannot be placed on an exact lane cycle through the
  register crossing. DR-2 is therefore weakly covered.
* The 18 frame cycles of the window trials are covered statistically, because
  the frame cycle is not visible at the ports.
* Epochs after a realignment without a core reset get property checks only.
  In such an epoch the checker cannot tell the wrap from channel 63 to 0 from
  a restart, so it takes the first channel-0 word after a realignment was
  armed as a new epoch. After a lane rejoins, the bench therefore waits for
  the first word before it measures the audio rate.
* During bring-up, a second clock stop of lane 3 in the lane-down run, after
  lane 1 had rejoined, ended with lane 0 selected on lane 3's channels,
  where the plan for lanes 0 to 2 gives lane 1. The track words showed lane
  1's carriers at 0.4 of the main level fading (amplitude 1052, 835, 422 two
  frames apart on channel 3), while lane 0's held at about 600. A probe that
  labels every buffer entry with its frame and channel found no misaligned
  set in that case, and the reference model, fed the sets that the RTL read,
  makes the same 25 choices with the same fade. Lane 1's track words stand
  still during its outage while its carriers move on, so its weak loops are
  still settling when lane 3 drops out. The planned-lane check assumes
  settled loops, so the case is not in the bench, and the bench does not
  check selection in the frames after a rejoin.
* A ``SLOT_FREQn`` write whose copy reaches the core during the track clear
  changes the words cleared after it, since the clear reads the core's copy
  for every word. No test covers such a write.
* Only the registers run raises ``test_mode``, for the reset at its start,
  and only with ``scan_en`` low. Scan shift is covered by the project's own
  scan simulation. With ``SCAN_RETURN=1`` that simulation then drops
  ``scan_en`` and ``test_mode``, resets every domain and reads ``STATUS``,
  ``ID``, ``CTRL``, ``IRQ_STATUS`` and the six counters over APB. Its SRAMs
  are empty models, so it shows nothing about memory contents, and it reads
  before the idle lanes could time out.
* The test-mode reset shows a flop that the reset misses only if the flop
  starts at the other value. The sign-off bench runs on the RTL from zeros,
  so there it passes whatever a flop that resets to 0 does. The mutant runs
  start from all ones, and gatesim from all ones and three random starts.
* The final netlists of runs wire_model, closure and release, with their
  scan chains, were simulated with the bench before it had the test-mode
  reset. The sign-off of runs release2, release3 and release4 ran it on their
  synthesis and final netlists from all four starts.
* The test-mode reset checks the configuration request synchronizer through
  the time its clear takes. A flop of another crossing that the reset misses
  is caught only if it changes ``STATUS``, a register, a counter, ``irq`` or
  ``aud_valid`` in that sequence.
* The RTL probes run only where ``tests/rtl_probes/run.sh`` is run.
  ``scripts/check.sh`` does not call it yet, so the project's test command
  and CI do not check the window read-back timing or the buffer fill. The
  sign-off bench, gatesim and mutants never see the probes.
* The multicycle check would sit better as an assertion in ``scheduler.sv``.
  The sign-off rules allow assertions in the RTL, the Verilator build of the
  sign-off bench evaluates them, and netlists and mutant builds drop them, so
  every sign-off RTL run would then carry it. The bench could still count the
  loads against its window reads through the same define.
* The held count is only an upper bound on the fill, high by the sets in
  flight (two at the peak of this run). A netlist run cannot show the lowest
  fill at a read or an overflow of one lane, only ``CNT_OVERFLOW`` for all
  lanes together.
* The multicycle check covers the window reads of the core_reset and
  registers runs, on all four lanes, but only those that the tests happen to
  make. It is no formal proof.
