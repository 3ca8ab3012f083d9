Carrier pipeline timing in the RTL
==================================

The first placements missed setup by 0.22 ns, all in the carrier pipelines. The paths showed
where the stages were long: stage 3 formed the pass-2 input from the notch store, the cancelled
composite and a saturation in one cycle (37 logic levels), stages 4 and 8 hung every sine and
cosine product on one heavily loaded sample or amplitude register, and stage 9 added each notch
sum through two carry chains in a row.

We moved the read of a pass-2 context's own carrier from the notch store into stage 2, wrote each
notch sum as one expression, and gave the stage-3 sample and the stage-7 amplitude a second
register for the sine products. The function is unchanged: the carrier pipeline unit bench and
all twelve top-level runs still match the model bit for bit, and both schedule relations hold
(cancelled composite registered in stage 9, write-back in stage 12). The stage-7 loop update,
which shifts by ``LOOP_GAIN`` straight from the configuration copy, was left as it is, because
the configuration may change in any cycle and a registered copy would change when a new gain
takes effect.

Pipeline alone (ORFS synthesis with the area script, global placement, slow corner, 7.142 ns),
clock to data including setup:

=======  ==========  =========
Stage    Before, ns  After, ns
=======  ==========  =========
3        6.11        5.82
4        6.32        5.99
7        6.10        5.97
8        6.27        5.79
9        5.97        5.59
=======  ==========  =========

Whole design, detailed placement, functional mode, slow corner, ideal clocks, 5% OCV:

================  ======================  =========================
Figure            ``place_2255x1610``     ``place_rtl2``
================  ======================  =========================
WNS core_clk, ns  -0.22                   -0.19
TNS, ns           -4.47                   -2.40
Hold WNS, ns      -0.57                   -0.56
Logic cells       51,171                  52,479
Flops             7,233                   7,479
================  ======================  =========================

Worst endpoints of ``place_rtl2`` are still in the pipelines (notch ``cancelled_q`` -0.16 ns,
stage-3 ``sample_3`` -0.11 ns, stage-4 ``i_sin_low_4`` -0.10 ns). Both runs are inside the
-0.36 ns allowed at placement, and repair after the clock tree works from there. A hand-written
Booth multiplier for stages 4 and 8 was not tried. Yosys's own Booth mapping made stage 4 slower.
