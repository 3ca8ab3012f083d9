Faenza-OCR specification
========================

Faenza-OCR is the signal processor of an airband ground-monitoring receiver.
Four antenna front ends each send 64 channels of 25 kHz airband as complex
samples at 96 ksps over a serial lane. On climax channels several ground
stations carry the same audio on carriers a few kHz apart. For every channel
we track up to four AM carriers on every antenna, cancel the carriers from
each other, pick the strongest one and send its synchronously demodulated
audio to the SoC's audio DSP.

The block is one flat level, ``faenza_ocr``, on IHP SG13G2 at 140 MHz. It
holds eight SRAM macros and about 31,000 standard cells. This document is the
plan as built. The ports and registers as seen from outside are in the
interface description, the unit details are in the chapters on alignment,
the datapath and selection, and the test plan is in the verification chapter.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Lane receiver (4)
     - ``lane_rx``
     - ``lane_clkN``
     - frame hunt, idle drop, sample assembly, buffer write side, status reports
   * - Elastic buffer (4)
     - ``sram_2p_256x32``
     - both
     - two-port 256x32 SRAM, port A written on the lane clock, port B read on ``core_clk``
   * - Deskew reader
     - ``deskew_reader``
     - ``core_clk``
     - pointer synchronizers, alignment, lockstep read of one sample set
   * - Scheduler
     - ``scheduler``
     - ``core_clk``
     - 18-cycle frame, context issue, track port arbitration, track clear after reset
   * - Track memory (4)
     - ``sram_1p_256x64``
     - ``core_clk``
     - single-port 256x64 SRAM per lane, 64 channels by 4 slots
   * - Carrier pipeline (2)
     - ``carrier_pipe``
     - gated ``core_clk``
     - NCO, derotation, error estimate, loop update, rebuild
   * - Notch (2)
     - ``notch``
     - gated ``core_clk``
     - per-lane carrier sums and cancelled composites, rebuilt-carrier store
   * - Selection
     - ``carrier_select``
     - ``core_clk``
     - strongest carrier with hysteresis, synchronous AM detection with AGC, output queue
   * - Register bank
     - ``apb_regs``
     - ``pclk``
     - APB3 slave, configuration, status, counters, track window, interrupt
   * - Core register port
     - ``core_regs``
     - ``core_clk``
     - configuration copy, status snapshot and counters, track window requests
   * - Clock and reset
     - ``clock_mux``, ``clock_gate``, ``reset_sync``, ``sync_bits``
     - all
     - wrappers around kit cells and synchronizer chains

The pipeline count is the top parameter ``NUM_PIPES``. The plan accepts two
or three. The schedule below is worked out for two, which the throughput
figures show is enough, so the RTL supports only ``NUM_PIPES = 2``. The notch
is instantiated inside each pipeline, because each pipeline owns two lanes
and nothing else reads their carriers. The core register port is a unit of
its own because the register bank lives on ``pclk`` and everything it
controls lives on ``core_clk``.

Data flow
---------

Each lane delivers one 16-bit word and a control flag on every ``lane_clkN``
edge. The lane receiver finds the frame marker, drops idle words and writes
complex samples (16-bit I and Q, I in bits 31:16) into its elastic buffer.
The deskew reader reads the four buffers in lockstep, so each read is one
channel's sample set from all four antennas. The scheduler issues 16 carrier
contexts per set (four lanes by four slots) to the two pipelines, twice. The
selection unit gets the 16 pass-2 results of the channel and sends one
32-bit audio word per set.

A frame starts with a marker, a control word with 0xBC in its high byte and
an 8-bit frame number in its low byte. Then come 128 data words, I and Q of
channels 0 to 63 in order. Idle words (control, high byte 0x1C) may stand
anywhere and are dropped. Frames leave every front end at one common rate of
96 kHz, so a frame occupies 160 word times at 15.36 MHz, and a lane clock that
is 100 ppm fast or slow changes only the number of idles. The line errors are
listed in the interface description.

Alignment
---------

The lane-to-lane skew is up to 96 words, more than half a frame, so marker
timing alone cannot tell which frames belong together. We align by frame
number.

1. A receiver locks after two markers with consecutive numbers. From then on
   it reports each marker's number to the core through a toggle handshake.
2. When every active lane is locked, the core picks a start frame S, two
   frames ahead of the largest number reported (compared modulo 256), and
   sends S with a run request to each active lane.
3. Every active receiver begins writing at the marker numbered S, so all
   active buffers start with channel 0 of the same frame.
4. The core reads one set, one entry from each active buffer at the same
   time, when all active buffers are non-empty. A channel counter, cleared at
   alignment, labels the set.

A lane is active when it is enabled in ``CTRL.lane_enable`` and has not timed
out. An inactive lane's composite is zero and its contexts are invalid, so
they write nothing back and take no part in selection (design review DR-1).

A line error, a buffer overflow, a lane reset, a change of the active lanes, a
drop of ``CTRL.run_enable`` or a core reset leads to realignment. The core
drops the run requests and waits until each active receiver reports that it
has stopped writing. A receiver sends that report only two lane cycles after
its write pointer last moved, so the core never sees the report ahead of the
final pointer (DR-2). The core then steps each read pointer forward, one Gray
step per cycle, until it equals that lane's synchronized write pointer, and
aligns again. Pointers never jump while the other side is using them.

An active lane that sends no report for 5,840 core cycles (four frames at the
slowest lane clock, as with a dead lane clock) is taken as stopped. Its lock
status is cleared, it leaves the active lanes and ``IRQ_STATUS.timeout`` is
set, so the other lanes go on after a realignment. It rejoins only after it
has reported that it stopped and then locked again, and its read pointer is
flushed in the realignment that follows. A lane whose clock comes back after
the timeout therefore never writes into a running set in mid-frame (second
review, case 5).

The core sees a lane reset only through a two-flop synchronizer, as data.
The lane's write pointer jumps to zero when its reset asserts, and its core
synchronizer has four stages, so the reset flag always reaches the core
logic before the jump does (DR-11 and second review, case 1). The alignment
chapter gives the state machine and the hazards in detail.

``CNT_REALIGN`` counts the realignments that begin after the track clear that
follows a core reset, that is once ``STATUS.clear_done`` is set. Until then the
core has not aligned since its reset. The alignment after a core reset is
therefore not counted, and neither is a cause that arrives before the clear
has finished, such as the lane enables of the first configuration copy (none
to some), a ``CTRL.lane_enable`` write or a lane reset. After the clear, a
realignment begins when an active lane reports a line error or an overflow,
an active lane is reset, or the active lanes change through a
``CTRL.lane_enable`` write, a timeout or a lane rejoining after a timeout.
This includes a change from no active lane to some, as when a lane comes
back after every lane had timed out. While the start frame is picked or the
lanes run, a clear of ``CTRL.run_enable`` or an active lane losing its lock
also begins one.

The reset of an active lane begins one realignment, as it asserts. Its
release and the lane's new lock are no cause. The reset lane stays among the
active lanes, so the core holds every lane stopped until that lane has
reported after the release and locked again, and then aligns all active lanes
together. A reset held past the lane timeout also times the lane out, which
begins a second realignment without the lane, and the lane rejoins through a
third. A reset shorter than the timeout therefore counts 1 in
``CNT_REALIGN``, and a longer one counts 3 and one timeout.

From each realignment or core reset the core stays stopped for at least 64
cycles and until every active lane has reported that it stopped, up to one
frame with running lanes. A cause that arrives in that time joins the
realignment in progress and is not counted again, so four lanes that time out
together count once in ``CNT_REALIGN`` (and four times in ``CNT_TIMEOUT``), and so do two ``CTRL.lane_enable`` writes whose copies
arrive within the stop. ``STATUS`` is a snapshot that lags the core by a few
hundred nanoseconds, so software sees ``clear_done`` set slightly late.

The outcome for each reset order, with no sets run since, is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset order
     - ``CNT_REALIGN`` afterwards
   * - core and register bank together, or the bank first
     - 0
   * - core first, bank later (as the test-mode reset does)
     - 0; release 1.2 counted 1 here, because the core waited longer than
       its stop window for its first copy
   * - core alone
     - 0
   * - register bank alone
     - unchanged, since the core keeps its counters; one more when the reset
       configuration stops a run (``run_enable`` clear) or changes
       ``CTRL.lane_enable`` of a cleared core
   * - lanes alone, enabled lanes, core cleared
     - one more (a lane reset is a listed cause)

The count is gated by one AND of the realignment trigger with ``clear_done``
ahead of the event flop. ``CNT_LINE_ERR``, ``CNT_OVERFLOW`` and
``CNT_TIMEOUT`` count every lane's event, so two lanes that report a line error
in the same core cycle add 2 and four lanes that time out together add 4.

A core reset sets ``IRQ_STATUS[4]`` ``core_reset``, whose enable is
``IRQ_ENABLE[4]`` (reset value 0). The bit is set when the register bank's
synchronized copy of ``core_alive`` falls, cleared by a write of 1, and a
write of 1 in the cycle of a new set leaves it set. ``presetn`` clears it and
never sets it, and a core that was not alive when the bank left reset sets
nothing until it has been seen alive once. ``irq`` is the registered OR of
``IRQ_STATUS & IRQ_ENABLE`` over the five bits. The interface description
(Status snapshot and interrupt, and the table of where requests meet) gives
the corner cases: a core reset during ``presetn``, one shorter than the
synchronizer, one held long, and scan shift with the return to functional
mode.

The revision field of ``ID`` names the RTL revision, not the layout. Release
2.2 reads 0x4F430103. It keeps release 2.1's function and repairs five
faults: a lane's start at the previous start frame, the track clear
from a stale configuration copy, a window write after a short core reset,
stale ``STATUS`` bits in the cycle in which ``core_alive`` falls, and lane
events of one cycle counted once. Each rule is stated where its function is
described.

Carrier schedule
----------------

A sample set holds 16 contexts, four lanes by four slots. Each context is
processed twice. Pass 1 derotates the raw composite of its lane, estimates
amplitude and phase error, updates the loop and rebuilds the carrier, and the
rebuilt carriers of a lane are subtracted from its composite. Pass 2 re-reads
the same track word and runs the same datapath on the composite with the
other three carriers notched out (the cancelled composite plus its own pass-1
carrier). Only pass 2 writes the track word back and feeds the selection
unit.

The scheduler runs a fixed frame of 18 core cycles. At a frame start it begins
a set if every active buffer is non-empty, ``CTRL.hold`` is clear, the track
memories are cleared and the core holds a complete configuration. Otherwise
the frame stays idle. Pipeline p serves lanes 2p and 2p+1.

.. list-table::
   :header-rows: 1

   * - Frame cycle
     - Pipeline p, pass 1
     - Pipeline p, pass 2
     - Track writes (previous set)
   * - 0-3
     - lane 2p, slots 0-3
     -
     -
   * - 4-7
     - lane 2p+1, slots 0-3
     -
     - lane 2p
   * - 8-11
     -
     -
     - lane 2p+1
   * - 10-13
     -
     - lane 2p, slots 0-3
     -
   * - 14-17
     -
     - lane 2p+1, slots 0-3
     -

Every track SRAM therefore sees at most one access a cycle. Its free cycles
(8, 9 and 14-17 for even lanes, 0-3, 12 and 13 for odd lanes) serve the track
window of the register bank. A window write is granted only in cycles 8-9
(even lanes) or 12-13 (odd lanes), after the previous set's write-back and
before this set's second pass, because a write in any other free cycle could
fall between a pass-2 read and the write-back of the same word and be lost
(DR-3). A window write to the channel of the set in progress is held for one
more frame, because in cycles 8-13 that set has already made its pass-1 read
and would make its pass-2 read of the new word (second review, case 4). Every
window write therefore takes effect from the next set of its channel. Window
reads may use every free cycle. Consecutive sets are consecutive channels, so
a track word is read again only 64 sets after its write-back.

Pipeline stages
---------------

Stages count from the cycle in which the track read is issued.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - read address to the track SRAM
   * - 1
     - SRAM access, captured at the macro pins
   * - 2
     - NCO phase (phase plus frequency), operands to the datapath
   * - 3
     - sine and cosine, pass-2 input formed
   * - 4-5
     - derotation, four products and their sums
   * - 6
     - amplitude error and normalized phase error
   * - 7
     - second-order loop update, new amplitude
   * - 8
     - pass 1: rebuild, amplitude times sine and cosine of the NCO phase
   * - 9
     - pass 1: lane sum and cancelled composite registered
   * - 10-11
     - pass 2: result to the selection unit
   * - 12
     - pass 2: track write-back

Two relations fix this table. A lane's last pass-1 read issues in cycle 3,
and its first pass-2 read issues in cycle 10 and forms its input in stage 3,
cycle 13. The cancelled composite must be registered by then, so the path
from a track read to the cancelled composite is at most 10 cycles. The
write-back at stage 12 of a pass-2 context issued in cycles 10-13 lands in
cycles 22-25, which are cycles 4-7 of the next frame, the write slots of the
even lane. For the odd lane the same holds eight cycles later. A stage may be
added elsewhere only if both relations still hold. The fixed-point formats
and the work inside each stage are in the datapath chapter.

The composites are read from the four buffers in cycle 0, captured at the
macro pins in cycle 1 and registered for the pipelines in cycle 2, so they
reach stage 3 of the first context in cycle 3.

Selection and output
--------------------

After pass 2 the selection unit holds 16 results for the channel. It keeps the
carrier it chose last time for that channel and moves to another locked
carrier only when that one's amplitude exceeds the kept one's by a margin
(``HYST_MARGIN``, 1.5 dB after reset). Without this, two climax carriers of
nearly equal level would swap on every sample and the output would jump
between their audio (DR-5). On a new choice the largest amplitude wins, with
ties going to the lower lane and then the lower slot. A slot counts as locked
when it is enabled, its lane is active and its amplitude is above
``LOCK_THRESHOLD``. The audio is the in-phase derotated sample less the
carrier amplitude, scaled by the reciprocal of that amplitude, so the tracked
carrier level is the AGC reference. A channel with no locked carrier sends
audio 0 and quality 0. Words wait in an eight-entry queue. When the queue is
full a new word is dropped and counted, because the receiver cannot stall its
lanes. The selection chapter gives the arithmetic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 7.142 ns
     - func
   * - ``lane_clk0`` to ``lane_clk3``
     - same
     - 65.097 ns (15.36 MHz + 100 ppm)
     - func
   * - ``pclk``
     - ``pclk``
     - 20 ns
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns
     - shift

Timing is closed with ``pclk`` at 50 MHz, and ``pclk`` may run from 20 MHz to
50 MHz. Every crossing between the bank and the core is a handshake, but a slow
``pclk`` lets a short core reset raise counter interrupts. A snapshot request
that the core withdraws at its reset can still be in the bank's two-stage
synchronizer, and the bank takes that snapshot two ``pclk`` edges later while
it still shows the core alive and its snapshot fresh. If that comes after the
core has reloaded the payload with its cleared counters, about 136 ns after
the release, every counter that was not zero sets its ``IRQ_STATUS`` bit.
That can happen below about 14 MHz, and 20 MHz leaves a margin.

The modes are ``func`` and ``shift``. Each domain's clock passes a
``clock_mux`` that selects ``scan_clk`` while ``test_mode`` is high, so in
``shift`` every functional flop is on ``scan_clk``. The spare flops are on no
clock and no chain. Their clocks, data and resets are tied low, so they stay
in reset. Each carrier pipeline's clock passes
a ``clock_gate`` that the scheduler opens while the pipeline has a context in
flight, a window access or the track clear. The gate's test enable is
``test_mode``. Setup uncertainty is 3% of each period and hold uncertainty
50 ps.

The trees have targets of their own. ``core_clk`` may have at most 0.6 ns of
skew and 2.7 ns of insertion delay, and each lane clock at most 0.5 ns of
skew and 2.7 ns of insertion delay, over every register and macro clock pin,
at both corners from extracted parasitics. The project's clock report
measures them, because sign-off counts registers only.

The resets are ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3`` and
``presetn``, all active low, asserted asynchronously and released through a
``reset_sync`` in their own domain. In test mode the reset ports drive the
flops directly. A reset of one domain alone is survivable.

* A lane reset makes the core realign once, as it asserts. The core waits for
  the lane to lock again after its release and then aligns all active lanes.
  The lane's track words are kept.
* A core reset clears the track memories and realigns. The clear waits for the
  configuration copy and writes every track word with phase 0, amplitude 0,
  frequency fraction 0 and the slot's own start frequency from ``SLOT_FREQ0``
  to ``SLOT_FREQ3`` (256 cycles, during which the scheduler waits). If
  every slot started from the same word, the four slots of a lane would see
  the same composite, rebuild the same carrier and stay equal for ever, each
  holding a quarter of the carrier (second review, case 2). ``aud_valid`` is
  low while the core is in reset.
* A register-bank reset restores the defaults, which disables the core.

The core's copy of the configuration is refreshed as a whole when ``presetn``
is released and again whenever the core's alive flag rises after its own
reset, and the core raises no run request until it holds a complete copy
(DR-6). An APB access that needs the core domain while it is in reset or
clearing gets ``pslverr``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - write pointers, lane to core
     - Gray, four-flop synchronizer per bit
   * - read pointers, core to lane
     - Gray, two-flop synchronizer per bit
   * - lane status and frame number, lane to core
     - toggle handshake, report held stable
   * - start frame and run request, core to lane
     - level through a synchronizer, start frame held stable while the run request is high
   * - configuration, pclk to core; status, core to pclk; track window
     - four-phase handshake, payload in registers without reset, held stable
   * - lane resets into the core
     - two-flop synchronizer, as data
   * - buffer data
     - through the two-port SRAM

The payload registers of the three register crossings have no reset and
change only while request and acknowledge are both low. A reset of either
side can then withdraw a request but never change its data or create a new
one, so a ``presetn`` during a pending track write cannot tear the address or
data that the core is about to use (second review, case 3).

Every crossing path has a maximum delay of 5 ns. The eight Gray pointer buses
also have a bit-to-bit arrival spread of at most 1.5 ns, measured from
extracted parasitics at both corners by the project's Gray-bus report.

Floorplan
---------

The outline is landscape, 1.4 to 1, at 52% utilization. Utilization here is
standard cells (fill and decap excluded) plus macros, over the core area,
measured on the routed database. The northeast 150 x 150 um of the die is a
keep-out on every layer for the SoC's process and temperature monitor.

Macro pins all lie on one long edge (Metal2), and the macros block Metal1 to
Metal4, so nothing crosses them north to south. We pair macros with their pin
edges facing a shared channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
     - Faces
   * - EB0, EB1 (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
     - MX, R0
     - west edge, south end
     - channel A, lanes 0 and 1
   * - EB2, EB3
     - MX, R0
     - west edge, north end
     - channel B, lanes 2 and 3
   * - TR0, TR1 (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
     - MX, R0
     - against the east edge, clear of the keep-out, TR0 on the south edge
     - pipeline 0 between them
   * - TR2, TR3
     - MX, R0
     - same column, TR3 on the north edge
     - pipeline 1 between them

The floorplan script places the macros by query relative to the core edges,
so the north macros follow the core's top edge wherever the outline settles,
with a halo of 20 um to the core edge and a 100 um channel inside each buffer
pair (DR-10). The lane pins enter channels A and B from the west, next to
their receivers, so each lane tree stays inside its channel. The buffer read
flops sit in the same channel at the port B pins, and the channel opens east,
so the read data and the Gray buses run as one bundle to the pipelines.

The plan put the track memories 40 um east of the buffers. The macros block
both vertical routing layers, so the inner macro rows (EB1 with TR1, EB2 with
TR2) then formed walls across most of the core, and the first global route
overflowed by 57,817. The track memory column therefore stands against the
east edge, clear of the keep-out, and leaves a channel of about 570 um between
the two columns. Each pipeline's region is the space between its track
memories plus the strip of that channel beside it, sized for a placement
density of at most 0.65 (DR-7). The scheduler, the selection unit and the
register bank sit in the middle band and the channel, with the output and
APB pins on the south edge between the two columns. ``core_clk`` and
``core_rst_n`` enter on the north edge midway between the two columns, above
the band that holds most of the core's registers. The plan put them mid-west,
about 1.1 mm from the middle of the core, which made the clock tree's trunk
that much longer.

Power
-----

The grid is Metal1 rails, horizontal Metal5 straps that also cross every
macro's Metal4 supply pins, and vertical TopMetal1 straps. The TopMetal1
straps are the block's supply pins, and the SoC's TopMetal2 grid lands on
them. There is no ring, because the keep-out would cut it, and every strap
stops at the keep-out. Static IR drop is at most 3% per rail, fed only where
we assume the SoC's TopMetal2 straps cross ours, every 100 um. Signals use
Metal2 to Metal5. TopMetal2 belongs to the SoC.

Spare cells and tie cells
-------------------------

From release 2.0 the layout carries spare cells for metal-only fixes. They
stand in groups spread over the standard-cell area, and every standard cell
lies within 150 um (Manhattan) of a group. Spare area is about 3% of the
standard-cell area. Each group holds two flops with reset
(``sg13g2_dfrbp_1``), two ``mux2``, one ``buf_8`` for a long net, two each of
``nor2b``, ``a21o``, ``nand2``, ``nor2`` and ``inv_1``, one ``inv_4``, one
``o21ai`` and one ``a21oi``. Their inputs are tied low through tie cells of
their own, their outputs are open, and they are placed and fixed before
global placement and kept by every repair. Tie cells are shared by up to
eight pins, the Liberty fanout limit, and the block holds at most 2,000 of
them. No load lies more than 70 um (Manhattan) from its tie cell.

The first standard-cell row beside an SRAM's pin edge must keep its NWell
1.8 um (NW.b1) from the SRAM's NWell, which overhangs the macro's edge by
0.225 um, or overlap it. The floorplan removes a row that would face it at
less, so the GDS is streamed from the database as it is.

Sizes and margins
-----------------

Throughput. 64 channels at 96 ksps need 6.144 M sample sets per second. One
set per 18 cycles at 140 MHz gives 7.78 M sets per second, a margin of 27%.
A lane delivers one sample per two words, at least 18.2 core cycles apart, so
a backlog forms only under ``CTRL.hold``, and the bench measures the set
interval on such a backlog (DR-4).

Buffer depth. 256 samples are four frames. A skew of 96 words is 48 samples,
so the leading buffer may hold 48 entries when a hold begins. A hold may
therefore last at most three frames (48 + 3 x 64 = 240 of 256), and it may
start only when ``STATUS.drained`` shows that no set was waiting at the last
frame start. The core reads about 81 sets per frame while 64 arrive, so it
recovers only 17 entries per frame, and two holds of two frames two frames
apart would overflow (48 + 128 - 34 + 128 = 270). This rule replaces the
plan's four-frame limit (second review, case 6).

SRAM read. The track and buffer SRAMs give data 5.15 to 5.40 ns after the
clock at the slow corner. With 5% OCV on 5.32 ns and 3% setup uncertainty
that leaves 7.142 - 0.214 - 5.59 = 1.34 ns for the wire and the capture flop's
setup. Both read ports therefore go straight into flops placed at the macro
pins, and the macros' clock should arrive no later than those flops' clock.

Gray pointers. A pointer has 9 bits, one more than the buffer address, so
full and empty differ. There are eight buses, the write and read pointer of
each lane.

Area and outline. The macros take 4 x 702.83 x 136.97 + 4 x 784.48 x 118.78 =
757,800 um2. The plan estimated about 700,000 um2 of standard cells after
repair, which at 52% gives a core of about 2,800,000 um2 and a die of about
2,010 x 1,435 um. The first synthesis and the routed database replace these
estimates; the measured figures are in the run records.

Where the design differs from the plan
--------------------------------------

* The timeout clears the lane's lock status and takes it out of the active
  lanes, and it rejoins through a full realignment (second review, case 5).
  The plan only said it was taken as stopped.
* The core sees lane resets through a two-flop synchronizer rather than a
  reset synchronizer, and the write-pointer synchronizers have four stages
  (second review, case 1).
* Each lane has its own run request, so a timed-out lane can be held off
  while the others run. The start frame is shared.
* The track clear writes per-slot start frequencies (second review, case 2).
* Window writes to the channel in progress wait one frame (second review,
  case 4).
* A hold is limited to three frames and may start only when drained
  (second review, case 6).
* Register crossings use four-phase handshakes with unreset payload
  registers (second review, case 3).
* The track memory column stands against the east edge instead of 40 um
  east of the buffers, because the inner macro rows otherwise block vertical
  routing across the core (floorplan run record).
* The netlist holds about 52,000 logic cells against the planned 31,000,
  so the die is 2,286.24 x 1,632.96 um rather than 2,010 x 1,435 um. It is
  the die nearest 1.4:1, with the width a whole number of sites and the
  height a whole number of rows, just inside the low end of the die-area
  goal (3,730,000 um2): 3,733,338 um2, which run ``release``'s routed cell
  and macro area (1,879,692 um2) fills to 51.51%. The earlier die of
  2,307.36 x 1,648.08 um, sized for 52% of run ``wire_model``'s area, left
  run ``release`` at 50.56%.
* ``core_clk`` and ``core_rst_n`` enter on the north edge rather than
  mid-west.
