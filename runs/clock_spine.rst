Run clock_spine: the top of the core_clk tree
=============================================

Trials of the clock tree stage (``flow/cts.tcl``) on one placed database: the
frozen RTL of commit ``a385076`` (synthesis of run ``wire_model``) placed on
the new 2,307.36 x 1,648.08 um outline with ``core_clk`` on the north edge.
Figures are the stage's own report (``report_clock_arrivals``) at the slow
corner on placement estimates, over the 6,451 core registers. They judge the
tree's shape only. The same report on run ``wire_model`` read 3.123 ns of
insertion and 0.570 ns of skew, where sign-off's parasitics later gave
2.796 ns and 0.617 ns.

Cause
-----

The stock tree of run ``wire_model`` came from the mid-west pin through the
clock mux, two latency buffers and eleven levels of ``sg13g2_buf_16`` to the
registers. The two pipelines' registers sit behind their clock gates and were
built as two trees of about 2,000 registers, eight levels deep, spread over
about 1.4 mm of the middle band. The tree builder then delayed the ungated
registers to match them. The SRAM clocks were advanced by 0.35 to 0.9 ns for
their read paths, and the earliest of them (2.180 ns) set the skew.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion, ns
     - Skew, ns
   * - 1
     - mux and root buffer in the middle of the core's registers, six taps
       over the ungated registers, gates at their registers' centroid,
       taps padded to the latest mean, SRAM advance 0.05 to 0.3 ns
     - 3.062
     - 0.558
   * - 2
     - trial 1 with a buffer at the pin (the pin's net carried 191 fF and
       reached the mux with 0.475 ns of slew)
     - 3.005
     - 0.558
   * - 3
     - trial 2 with four taps below each gate, driven by the gate itself,
       and the clock wire model at Metal4 and Metal5 resistance
     - 4.053
     - 0.571
   * - 4
     - trial 3 with a buffer beside each gate driving its four taps
     - 2.349
     - 0.316

In trials 1 and 2 the pipelines' subtrees stayed the latest (in trial 2,
means of 2.71 and 2.51 ns against 1.97 to 2.21 ns for the taps), and 38 pad buffers raised the
taps to them. Trial 3 shows the gate cell (``sg13g2_slgcp_1``) driving four
wires of up to 1 mm: the pipeline taps came out at 3.6 to 3.8 ns. In trial 4
the gates' taps have means of 1.88 to 2.25 ns before padding, and 51 pad
buffers bring the ungated taps to within 0.11 ns of them.

Trial 3 also changed the placement wire model of clock nets from the
platform's 2.49 ohm/um to 1.1 times the fitted Metal4 and Metal5 figure
(0.48 ohm/um), since the trees route on those layers alone. That change
alone accounts for part of the difference between trials 2 and 4, so the
estimates of trial 4 should stand closer to the extracted figures than those
of run ``wire_model`` did. The extracted figures come from the closure run.

Scan legs
---------

The same stage delays each lane and APB mux's scan input to the core tree's
mean arrival under ``scan_clk``. In trial 4, two to five cells per mux moved
the lane trees' means from 1.66 to 1.82 ns to 2.77 to 2.85 ns, against the
core tree's 2.86 ns, and the scan clock's skew over all 7,511 registers fell
from 1.455 ns (run ``wire_model`` at the same stage) to 0.316 ns.

Not checked here
----------------

These trials did not go on to routing. Trial 4 went into the closure run.
