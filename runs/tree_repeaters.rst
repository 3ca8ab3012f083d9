Run tree_repeaters: core_clk tree attempt 3, repeaters on the spine
=====================================================================

The third attempt at the core_clk tree target (at most 2.7 ns insertion and
0.6 ns skew at the slow corner). It was judged against run ``release`` on the
same placed database and stopped at global route.

Inputs
------

Both runs share synthesis and placement: run ``release`` built them from a
clean clone at commit ``9dcc563``, and this run took a copy of its placed
database (``3_3_detail_place``). The only change is commit ``e3dad5c``
(``flow/clock_spine.tcl``), reverted in ``f91e910``. Its tree stage ran with
four threads, the later stages with the flow's pinned counts.

Cause addressed
---------------

On run ``closure`` the flow's tree top (attempt 2, ``runs/clock_spine.rst``)
put every tap within 0.11 ns of the latest on placement estimates, but on the
extracted route the taps arrived from 2.129 to 2.828 ns. The unbuffered spine
wires (the trunk from the pin, the root to the taps, and each gate buffer to
its four taps, up to 1,068 um) came out slower than their estimates, and an
error on one such wire moves all of its tap's registers.

Change
------

Every spine load further than 300 um from its driver, by the router's measure
(``routed_distance``), got a chain of ``sg13g2_buf_8`` repeaters along an L
(east or west first), so that no spine wire is longer than about 300 um:
29 repeaters in all (three on the trunk, one to three on each tap and gate).

Results
-------

Tree stage and global route from each stage's own report
(``report_clock_arrivals``, slow corner, 6,469 core_clk sinks); the split is
``scripts/clock_report.py --estimate`` on each run's ``4_4_shift_repair``
database (the platform's placement wire model), for the latest sink.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release (attempt 2)
     - This run (attempt 3)
   * - Tree stage, insertion / skew, ns
     - 2.588 / 0.401
     - 3.045 / 0.459
   * - Pad buffers from the tap balance
     - 54
     - 67
   * - Hold buffers in the tree repair stage
     - 2
     - 494
   * - Global route after repair, insertion / skew, ns
     - 2.714 / 0.432
     - 3.282 / 0.608
   * - Latest sink, cells on the path
     - 15
     - 18
   * - Latest sink, wire / cell delay, ns
     - 0.668 / 2.342
     - 0.468 / 2.797

Diagnosis
---------

The repeaters took 0.2 ns of wire delay off the latest path and added
0.455 ns of cell delay: at about 0.15 ns a stage at the slow corner, each
repeater costs more than the wire that it shortens, since the spine's wires on
Metal4 and Metal5 are cheap. The ungated taps then needed more padding to
reach the gated ones, and the later tree clocked the SRAMs' capture registers
later against the lane domains, which took 494 hold buffers.

Decision
--------

Reverted. Run ``release`` went on with attempt 2. The core_clk tree target
has now missed in three attempts (the stock tree of run ``wire_model``, the
flow's tree top, and this one); what limits it is the clock gates' branch:
the two pipelines' 4,000 registers sit behind their gates, whose path
(gate, gate buffer, tap and four levels of the builder's tree) sets the
insertion, and the ungated taps are padded up to it.
