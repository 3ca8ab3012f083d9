Run release: release 1.0
========================

A clean clone of the repository built the design from synthesis with
``RUN=release RECORD=1 JOBS=12 make signoff``. Its flow is that of commit
``a7a09d7``. Stages were built as their inputs changed during the run, each
from committed files:

* synthesis to global route at commit ``9dcc563``;
* detailed route to the clock fanout stage at ``e44c71b``, whose flow files
  are those of ``9dcc563``;
* the GDS stage with the NWell bridges at ``6c0364c`` (make was stopped
  between the route fix and the clock fanout stage and started again on the
  new commit, so the clock fanout stage ran from the start);
* a first sign-off of that layout (below); then at ``c7d056f`` a third
  round of ``flow/eco.tcl``, which crashed (below); then the setup repair
  stage ``5_7_eco`` (``flow/eco_size.tcl``), its route fix ``5_8``, fill,
  GDS, views and the final sign-off at ``a7a09d7``.

The final sign-off ran twice on the finished layout: at ``a7a09d7`` in the
same clone, against the pending list of run ``closure``, and at ``9f63aa0``
(the pending list brought to this run) in a second clean clone whose build
folder is the first clone's, with every built file touched in build order so
that make found each stage up to date and ran the sign-off alone. Every flow
file of ``a7a09d7`` is what each stage ran with, so a clean build
at that commit repeats the run at the pinned thread counts. That rebuild was
not made. One slip in a log line:
``flow/eco_size.tcl`` prints each path's slack multiplied by 10^9 twice
(``-363981000.000 ns`` stands for -0.364 ns); the figures it acts on are
right.

What went in, against run ``closure``
-------------------------------------

* the scan stitch by placement (commit ``5144cd6``, brought back in
  ``5d8c547``): the longest scan hop after global placement is 301 um
  (2,751 um before), 38 hop buffers;
* the clock fanout split in the tree stage, ahead of the tap balance and the
  hold repair (``9dcc563``): lanes 0 and 2 each had a root driving 32 leaf
  buffers, now split over four buffers each (six clones); the post-route
  clock fanout stage then found nothing to split;
* the NWell bridge in the GDS stage (``6c0364c``, ``flow/nwell_bridge.py``);
* the setup repair stage ``5_7_eco`` (``a7a09d7``).

Stages
------

Figures at the slow corner from each stage's own log: up to the tree on
placement estimates, at global route the router's, from the detailed route
on the stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
     - Note
   * - clock tree
     - -1.50
     - -0.79
     - core_clk 2.588 ns insertion, 0.401 ns skew; 54 pad buffers, 6 fanout
       clones
   * - repair after the tree, func and shift modes
     - +0.03 (func), +0.43 (shift)
     - +0.04
     - 14 hold buffers in all
   * - global route, before and after repair
     - -1.99 / -0.02
     - -0.05 / -0.08
     - 0 overflow, TNS -43.8 / -0.05 ns, 50% utilization; core_clk 2.714 ns,
       0.432 ns skew
   * - detailed route, extracted
     - +0.03
     - -0.01
     - 2 router violations and 59 antenna nets left for the repair rounds
   * - first repair round, on its own extraction
     - +0.03
     - +0.03
     - 111 cells, 98 antenna diodes, 278 nets routed again
   * - second repair round, routed, route fix and clock fanout stage,
       extracted
     - -0.364
     - +0.03
     - 12 cells, 7 diodes, 56 nets; 0 router violations and 0 antenna nets;
       3 endpoints into the track memories' write data
   * - setup repair ``5_7_eco`` (estimates for its 5 nets)
     - +0.03
     - +0.03
     - 3 cells sized, 5 nets routed again, 0 router violations, 0 antenna
       nets

The detailed route read +0.03 ns of setup on its own extraction, against
-0.11 ns for run ``closure``: the scan hop across the die that cost the
first round of run ``closure`` 0.27 ns is gone.

First sign-off and the setup repair
-----------------------------------

The layout up to the clock fanout stage, with fill and NWell bridges, went
through ``make signoff`` once. It gave SIGNOFF FAIL with 25 checks passing:
drc, electrical and the hold rows failed only because nothing failed under
their pending rows any more, and slack failed on setup:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36398 ns (at least 0),
     u_scheduler.clear_addr[0]$_DFFE_PN0P_/Q to u_track3.u_macro/A_DIN[33];
     3 of 15558 endpoints miss, by 0.6115 ns in all

All three endpoints are bit 33 of a track memory's write data, fed from the
scheduler's clear address. On the path a ``sg13g2_buf_1`` drove 249 fF
(1.213 ns), an ``sg13g2_inv_1`` 232.7 fF (1.858 ns) and another
``sg13g2_buf_1`` 188.1 fF (1.078 ns). The second repair round had judged
+0.03 ns, with the nets that it changed on placement estimates; the flow's
own extraction of the clock fanout stage read the same -0.364 ns as
sign-off. The stock repair round (``flow/eco.tcl``) on that database
stopped on its first resize with a segmentation fault in the global
router's callback:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

A plain ``swapMaster`` on the same database in a session of its own passed,
so ``flow/eco_size.tcl`` makes the one move that these paths need without
the resizer: the three weak drivers became ``sg13g2_buf_8``,
``sg13g2_inv_8`` and ``sg13g2_buf_8``, moved at most 11.3 um in
legalization, and their five nets were routed again.

The first sign-off's other figures (the same layout before those three
cells): core_clk 2.493 ns insertion and 0.454 ns skew at the slow corner,
hold +0.027 ns (shift, fast), 0 DRC markers, electrical clean, 112.6 mW,
IR drop 0.162%, utilization 50.56%.

NWell bridge
------------

Run ``closure`` had one NW.b1 marker (PWell width between NWell regions of
different nets, 1.8 um) at (1735.20, 1215.99), the middle of u_track2's
north edge. The SRAM's NWell runs along its pin edge and overhangs its
boundary by 0.225 um; u_track2 is flipped, so that edge faces north, and the
first row above it (at y = 1,217.16 um, flipped) puts its cells' NWell
1.565 um away. The deck joins NWell only through taps and Metal1, so the two
are different nets to it. Both are on VDD, so the GDS stage fills the gap
with NWell (one bridge, 784.48 x 1.565 um at (1343.04, 1215.205)).

Sign-off's drc alone (``--only drc``) on this run's detailed route, with fill
and streamed as the GDS stage does, found the marker at (1735.20, 1215.99)
without the bridge and no marker with it (2,367 and 2,522 s). The M2.b marker
of run ``closure`` did not appear in either; it was not traced, since its
layout is gone.

Sign-off
--------

At ``9f63aa0``: ``SIGNOFF PASS faenza_ocr: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record`` (drc 2,461 s). At ``a7a09d7`` the
same figures gave SIGNOFF FAIL with 25 checks passing, because slack,
electrical and drc found nothing under the old pending rows, and the new
list removes them. The project's own steps: clock report, Gray report, pin
table, scan flush and four-state check pass; the utilization script fails
(50.56% against 51% to 53%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run closure
     - Run release
   * - setup, slow corner
     - -0.080 ns, 1 endpoint
     - +0.135 ns
   * - functional hold, slow / typical / fast
     - -0.134 / -0.041 / -0.064 ns
     - +0.082 / +0.073 / +0.034 ns
   * - shift mode, setup slow; hold slow / typical / fast
     - +0.695; fail at fast (-0.021 ns)
     - +0.782; +0.191 / +0.096 / +0.027 ns
   * - core_clk insertion and skew, slow
     - 3.027 ns, 0.770 ns
     - 2.493 ns, 0.454 ns
   * - core_clk latest sink: wire / cell / port delay
     - not measured
     - 0.253 / 2.215 / 0.025 ns, 13 cells
   * - lane skews, slow
     - 0.054 to 0.182 ns
     - 0.030 to 0.109 ns
   * - Gray buses, worst spread
     - 0.643 ns
     - 0.659 ns
   * - clock slew, typical
     - pass
     - pass, 114 ps
   * - electrical
     - 3 slew, 12 capacitance pins
     - pass
   * - DRC
     - 2 markers (M2.b, NW.b1)
     - 0 markers
   * - utilization
     - 51.41%
     - 50.56%
   * - power, IR drop
     - 122.5 mW, 0.196%
     - 112.6 mW, 0.162%
   * - gatesim, bench
     - 24 of 24, 21 of 21
     - 24 of 24, 21 of 21

The core_clk tree met its limits on this run with the same tree top as run
``closure`` (attempt 2). What differs is the placement (scan stitch by
placement), the fanout split ahead of the hold repair and the absence of a
post-route clock split; which of them moved the figures was not taken apart.

Open
----

The utilization of 50.56% misses the project's bound of 51% to 53%. 51%
needs a die of about 3,770,000 um2 (inside the specification's die-area goal
of 3,730,000 to 3,877,000 um2); the next outline is about 2,297 x 1,641 um,
which needs a full run from the floorplan.
