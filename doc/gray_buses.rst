Gray pointer buses
==================

Each lane's elastic buffer is written on the lane clock and read on
``core_clk``, and its two 9-bit pointers cross between the two domains as Gray
codes. The write pointer (``u_lane_rxN.u_wr_ptr``) goes into a four-stage
synchronizer in the core (``u_deskew_reader.g_monitor[N].u_monitor.u_wr_ptr_sync``),
and the read pointer (``u_deskew_reader.g_pointer[N].u_rd_ptr``) comes back
into a two-stage synchronizer in the lane (``u_lane_rxN.u_rd_ptr_sync``). That
makes eight buses of nine bits. A synchronizer can take only one changing bit
at a time cleanly, so the bits of a bus must arrive close together. The
specification bounds every bus at both corners, from extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Measured from, to
   * - Path delay of each bit
     - 5 ns
     - launch register clock pin, first synchronizer stage D pin
   * - Spread of a bus
     - 1.5 ns
     - latest bit arrival less the earliest, over the nine bits

Sign-off bounds every crossing at 5 ns but does not measure the spread, so
this report is the check of both limits.

Results
-------

On run ``release13`` (release 2.2) every bus passes at both corners. The
widest spread is 0.156 ns (write pointer of lane 2, slow corner), and the
longest bit takes 0.557 ns (read pointer of lane 2, slow corner). The tables below are
generated from that run's sign-off parasitics. The analysis of what sets the
spread, further down, was made on run ``wire_model`` (widest spread
0.646 ns) and names it.

.. include:: generated/gray_buses_tables.rst

Where the figures come from
---------------------------

Run ``release13`` is a clean clone at commit ``e390027`` that ran ``make signoff``
on stages taken from a trial of the same files (``runs/release13.rst``). Its sign-off
extracted the parasitics that these tables read (``build/signoff/full/parasitics``, 1.12 times the kit's nominal
capacitance at the slow corner and 0.88 times at the fast one). The include
names the commit of the scripts that wrote it. To regenerate it from a build
folder::

    python3 scripts/gray_report.py build/flow/6_final.odb \
        --spef-slow build/signoff/full/parasitics/slow_1p08V_125C.spef \
        --spef-fast build/signoff/full/parasitics/fast_1p32V_m40C.spef \
        --report runs/gray_buses.csv --bits runs/gray_bits.csv \
        --rst doc/generated/gray_buses_tables.rst --run NAME

Two OpenROAD sessions, one a corner, take about a minute together.
``--reuse`` rewrites the tables from the sessions' raw tables in ``--out``
without running OpenROAD again.

Method
------

Each session loads one corner's libraries (``sg13g2_stdcell_slow_1p08V_125C``
with the SRAMs' ``slow_1p08V_125C``, or ``sg13g2_stdcell_fast_1p32V_m40C``
with ``fast_1p32V_m55C``), the final database and that corner's SPEF, and then
``constraints/func.sdc`` with the clock tree taken as built. The clocks are
therefore propagated and the 5% late derate applies to every arrival. A
loaded net that the SPEF leaves out fails the session, because it would be
timed as bare pins.

The launch registers are the ``gray`` registers of the eight ``gray_pointer``
instances. From each ``Q`` the script follows the net through buffers and
inverters to the ``D`` pins it reaches, and keeps the one register there that
another clock drives. That register must be a synchronizer stage. Every bus
must have bits 0 to 8, and there must be exactly one bus from each lane clock
to ``core_clk`` and one back. Anything else fails the report.

For each bit the session takes the latest rising and the latest falling
arrival at the capture ``D`` pin, counted from the launch clock edge at the
port.

* The path delay is the later of the two less the clock arrival at the launch
  register, which is the delay that ``set_max_delay -ignore_clock_latency``
  bounds.
* The spread is the latest arrival of the bus less its earliest, over all
  bits and both transitions. The launch clock's skew between the nine
  registers is therefore part of it.
* The register distance is the Manhattan distance between the launch and
  capture register centres.
* The wire on the path is the routed length from each driver to the pin that
  carries the bit on, found through the shapes of the net, by layer. The
  whole nets count every branch of the nets on the path as well, such as the
  wire to the next flop of a scan chain.
* The cells between the registers are the buffers and inverters on the path.

Every number in a session's table is read strictly. A field that does not
parse, layer lengths that do not add up to the bit's wire, or a bit with no
routed wire on a database with extracted parasitics fails the report, so a
table is never made from a partial reading.

What sets the spread
--------------------

A bit's path is the launch flop's clock to output (about 0.32 ns for
``sg13g2_sdfrbpq_1`` at the slow corner), a short wire and at most one cell.
Placement keeps the two ends of each bit close. In run ``wire_model`` they
are 6 to 94 um apart, and the wire between them runs on Metal2 and Metal3
(a few um on Metal4). Length on its own costs little. On the write pointer of lane 0,
bit 0 has 102 um of wire and takes 0.448 ns, and bit 4 has 4 um and takes
0.335 ns, so about 0.11 ns per 100 um at the slow corner.

The spread comes from what else is on the path.

* Delay cells. On the write pointers of lanes 0, 1 and 3, one to three bits
  pass a ``sg13g2_dlygate4sd3_1`` that hold repair put in (the instances are
  named ``hold*``). It adds about 0.6 ns, so those bits arrive at 0.97 to
  0.98 ns against 0.33 to 0.49 ns for the others, which makes spreads of 0.60
  to 0.65 ns. Lane 2 has none and spreads 0.18 ns.
* Load on the launch register. On the read pointers of lanes 0, 1 and 3 the
  slow bits are the ones whose nets also run to far-off loads, 570 to
  1,251 um of wire in all against 15 to 161 um on the others. They arrive at
  0.71 to 0.87 ns against 0.37 to 0.66 ns, which makes spreads of 0.31 to
  0.48 ns. On lane 2 the repair's buffers (``rebuffer*``) split such
  branches off, and the bits behind a buffer (0.58 to 0.68 ns) against the two
  without (0.45 ns) make its spread of 0.24 ns.
* Launch clock skew. The nine registers of a bus share leaf nets, and the
  skew between them is at most 0.150 ns.

The flow bounds each Gray bit at 1.4 ns from its launch clock pin
(``constraints/flow.sdc``). No bit can be faster than a clock to output and a
short wire, about 0.33 ns at the slow corner, so the flow keeps the spread
under 1.4 - 0.33 + 0.15 = 1.22 ns, 0.28 ns inside the limit. The flow meets
that bound on its own timing, with estimated parasitics before routing and
its own extraction after, and sign-off reads ``func.sdc`` alone, so this
report is the only check of the spread on sign-off's parasitics.

Margin for a derivative
-----------------------

Run ``wire_model`` keeps 0.85 ns below the spread limit at the slow corner and
1.23 ns at the fast one. One more delay cell on a bit takes 0.6 ns of that,
and a bit routed 500 um out of its channel about 0.55 ns. A derivative that
keeps the buffer channels and their pins can count on the flow's bound of
1.22 ns. One that moves the synchronizers away from the lane registers, or
lets hold repair stack delay cells on these paths, should run this report
before it trusts the margin. On run ``wire_model`` the hold-repair cells came
from the shift-mode repair stage (``4_4_shift_repair``, which reads
``constraints/shift.sdc``), where these ``D`` pins are timed across the lane
and core branches of the scan clock. The flow now delays each lane clock multiplexer's
scan leg to the core tree's insertion so that this repair needs no long delay
chains, and the tables of the release run will show whether any delay cells
are left.
