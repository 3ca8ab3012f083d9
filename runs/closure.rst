Run closure: the 52% outline, the core clock tree's top level and the carrier pipeline change
=============================================================================================

A clean clone of the repository built the design from synthesis with
``make place``, ``make route`` and ``make signoff`` (``RUN=closure RECORD=1
JOBS=12``). What went in, against run ``wire_model``:

* the outline of 2,307.36 x 1,648.08 um, with ``core_clk`` and
  ``core_rst_n`` on the north edge (review entry IF-4);
* the carrier pipeline's ka shift in stage 6, with kp and ki registered once
  more (commit ``1424772``, review entry IF-3);
* the top level of the core_clk tree and the scan legs of the clock muxes
  (``flow/clock_spine.tcl``, ``runs/clock_spine.rst``, IF-5 and IF-7), with
  the clock wire model at Metal4 and Metal5 resistance;
* the window read-back as a three-cycle path (IF-6) and the hold repair of
  the synchronizer inputs under ``scan_clk`` restored;
* the clock fanout stage (``flow/clock_fanout.tcl``).

Stages
------

Figures at the slow corner from each stage's own log. Up to the tree they are
placement estimates, at global route the router's, and from the detailed
route on the stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - TNS, ns
     - Hold, ns
     - Note
   * - detailed placement
     - -0.554
     - -5.8
     -
     - ideal clocks; worst in the sine table of carrier pipeline 0
   * - clock tree
     - -0.55
     -
     - -0.73
     - core_clk 2.604 ns insertion, 0.393 ns skew (estimates)
   * - repair after the tree, func and shift modes
     - -0.08
     - -0.19
     - +0.04
     -
   * - global route, before and after repair
     - -2.73 / -0.10
     - -254.5 / -0.60
     - -0.05 / -0.07
     - 0 overflow, 51% utilization
   * - detailed route, extracted
     - -0.11
     - -0.16
     - -0.10
     - 5 passes, 64 violations left for the repair rounds
   * - first repair round, on its own route
     - -0.38
     - -7.90
     - -0.01
     - 335 cells, 422 antenna diodes, 986 nets routed again
   * - second repair round (estimates after repair)
     - +0.02
     - 0.00
     - -0.01
     - 121 cells, 56 diodes, 424 nets; 0 router violations and 0 antenna
       nets after its antenna rounds

The first round lost ground again (-0.11 to -0.38 ns). Its worst path starts
at ``u_carrier_select.chosen_amp[5]``, a ``sg13g2_sdfrbpq_1`` whose output
also feeds the scan input of ``u_core_regs.cnt_sets[11]`` 600 um south. The
round put an antenna diode at that far end and routed the net again, and it
came back at 376 fF with 2.36 ns of slew (0.32 ns of slack before the round).
That is a scan hop across the die, the cause that the placement-ordered
stitch of commit ``5144cd6`` removes. That stitch landed after this run's
placement, so it was held back for the next full run.

The second round stopped in its first session with ``[ERROR EST-0104]
inconsistent parasitics state`` in ``repair_design``, after moving the clock
buffer of EB2's read port to another net. The repair session now estimates
the parasitics again and reads the extraction back after its clock changes
(commit ``2dc73ef``). The round was run again with that script: its repair
session in a scratch folder on this run's inputs, at the same seven threads
and with the same script, and the routing session and the rest of the flow
in the run's own folder. The first round ran with the script before that
change, which adds one re-read after the clock changes, so a clean rebuild
at the release commit would run the first round with it. That rebuild was not
made.

Clock tree
----------

At the tree the core_clk tree read 2.604 ns and 0.393 ns. On the detailed
route's extraction (slow corner, without the timing derate that the clock
report adds) its taps read as below. The pipelines' gate taps are the latest,
and the tree spreads from 2.129 ns (a tap of pipeline 0's gate) to 2.828 ns
(the south-east tap of pipeline 1's gate, whose 388 registers span the
channel between track memories 0 and 1 and the middle band).

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival, ns
   * - pin buffer output
     - 0.150
   * - clock mux output
     - 0.450
   * - root buffer output
     - 0.726
   * - clock gates' outputs
     - 1.095, 1.121
   * - gate buffers' outputs
     - 1.285, 1.312
   * - gate taps' inputs
     - 1.376 to 1.874
   * - ungated taps' inputs
     - 1.614 to 1.833
   * - registers
     - 2.129 to 2.828

On run ``wire_model`` the latest core register (``u_carrier_select.in_amp[1]``)
was 2.663 ns from the pin on the same terms: 0.111 ns in the port, 2.251 ns in
cells and 0.301 ns in wires. The placement estimate of the new tree was 0.22
ns short of the extracted figure, where the old wire model had been 0.46 ns
long: the trees' wires came out longer than their Steiner estimate. The
wires from the gate buffers to their four taps, up to 700 um each, cost up
to 0.56 ns.

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL with 24 checks passing. drc, slack and
clocks failed and electrical was open against the pending list of run
``wire_model``. After ``signoff/pending`` was brought to these figures, a
partial run (``signoff run --only slack,clocks,electrical``) on the same
layout read slack and electrical OPEN and clocks PASS. The two DRC rows were
written from this run and were not read by a second DRC run (36 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run wire_model
     - Run closure
   * - setup, slow corner
     - -0.912 ns, 72 endpoints
     - -0.080 ns, 1 endpoint
   * - functional hold, worst corner
     - pass
     - -0.134 ns (slow), 13 endpoints
   * - shift-mode hold, worst corner
     - -1.031 ns (slow), 38 endpoints
     - -0.021 ns (fast), 4 endpoints
   * - core_clk insertion and skew, slow
     - 2.796 ns, 0.617 ns
     - 3.027 ns, 0.770 ns
   * - lane skews, slow
     - 0.043 to 0.088 ns
     - 0.054 to 0.182 ns
   * - Gray buses, worst spread
     - 0.646 ns
     - 0.643 ns
   * - clock slew, typical
     - 221 ps on 1 pin
     - pass
   * - electrical, slow corner
     - 19 slew, 19 capacitance pins
     - 3 slew, 12 capacitance pins
   * - DRC
     - 0 markers
     - 2 markers (M2.b, NW.b1)
   * - utilization
     - 54.22%
     - 51.41%
   * - power, IR drop
     - 120.6 mW, 0.138%
     - 122.5 mW, 0.196%

The slack lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.080417 ns (at least 0),
     u_carrier_select.chosen_amp[2]$_DFFE_PP_/Q to
     u_carrier_select.u_detector.difference[17]$_SDFFCE_PN0P_/D; 1 of 15563 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.13373 ns (at least 0),
     u_lane_rx2.first_word[5]$_DFFE_PN0P_/Q to u_buffer2.u_macro/A_DIN[21]; 13 of 15441 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.020755 ns (at least 0),
     u_lane_rx0.u_wr_ptr.gray[6]$_DFFE_PN0P_/Q to
     u_deskew_reader.g_monitor[0].u_monitor.u_wr_ptr_sync.stage_q[33]$_DFF_PN0_/D; 4 of 15040 endpoints miss

The hold misses sit on lanes 0 and 2 alone, the two trees whose roots the
clock fanout stage split after the last hold repair; the split made their
registers' clocks earlier than the repair saw. The carrier pipeline's
amplitude update, the reason for the RTL change, no longer appears among the
failing endpoints. The window read-back multicycle path holds (the bench's
RTL checks saw 517 and 64 loads in two runs).

The core_clk tree is worse than the stock one once routed. The placement
estimate of the flow's tree was 0.22 ns short of extraction, while the old
wire model had read the stock tree 0.46 ns long, and the wires from the gate
buffers to their taps run up to 700 um. The next attempt should put the
pipeline taps where the gates' registers lie in the middle band rather than
at quarter centroids spread over 1.4 mm, and judge the tree at global route.

Not run or not checked: a rebuild at the release commit (see above), a second
DRC run against the new pending rows, and the two DRC markers' nets.
