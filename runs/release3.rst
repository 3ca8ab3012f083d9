Run release3: release 1.1's inputs built from nothing at one commit
===================================================================

A clean clone of the repository at commit ``b42f13c`` built the design from
nothing with ``RUN=release3 RECORD=1 JOBS=8 make signoff``, in one make that
ran from 10:25 to 13:48 and ended with exit status 0. Its flow, RTL, bench
and constraints are those of run ``release2`` (release 1.1), whose stages up
to ``5_6`` had been built at ``3b93bb8`` and the rest at ``0d700ef``.

The build did not repeat run ``release2``. Up to the detailed placement the
databases are identical (same checksum of ``3_3_detail_place.odb``; the
synthesis netlists differ only in the clone's path in their source
attributes). The
clock tree stage's database differs, and a DEF of both runs' global-route
databases differs only in the names of two channel buffers of the clock
tree, ``clkbuf_channel_4`` and ``clkbuf_channel_5``, which swapped places
and loads. Every timing figure up to global route is the same (tree -0.39 /
-0.81 ns, global route -2.40 ns before repair and -0.36 ns after it), but
the detailed router takes the cells in the database's order, and its first
pass already differed (4,551 against 4,380 violations at 30%); it ended with
177 violations and 55 antenna nets against 101 and 54.

The cause is in the flow's scripts: the clock tree stage looped over the
tree roots in the order of ``lsort -unique`` on their database handles, and
a handle holds an address, which changes from one session to the next.
Commit ``8567f5c`` sorts such lists by object name in every stage
(``by_name`` in ``flow/setup.tcl``). Two sessions of the clock tree stage at
that commit, on this run's placed database and at 4 threads, wrote databases
with the same checksum. No build from nothing at ``8567f5c`` is part of this
record.

Stages
------

Figures at the slow corner from each stage's own log: up to the tree on
placement estimates, at global route the router's, from the detailed route
on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
     - Note
   * - clock tree
     - -0.39
     - -0.81
     - core_clk 2.498 ns insertion, 0.410 ns skew, 44 pad buffers; as run
       ``release2``
   * - global route, before and after repair
     - -2.40 / -0.36
     - -0.06 / 0.00
     - 0 overflow; core_clk 2.678 ns, 0.466 ns skew; as run ``release2``
   * - detailed route, extracted
     - +0.05
     - -0.01
     - 177 violations and 55 antenna nets left for the repair rounds
   * - first repair round (estimate), then its extraction
     - +0.01 / +0.01
     - 0.00 / -0.03
     - 22 buffers, 4 hold buffers, 107 antenna diodes, 250 nets routed
       again
   * - second repair round (estimate)
     - +0.05
     - 0.00
     - 13 buffers, 9 hold buffers, 13 diodes, 55 nets; route fix 0
       violations
   * - clock fanout stage, extracted
     - +0.05
     - -0.01
     - 0 buffers added
   * - setup and hold repair ``5_7_eco`` (estimate)
     - +0.05
     - +0.01
     - 0 cells sized, 7 delay cells, 14 nets routed again, 0 violations

The seven delay cells went ahead of one track memory bit
(``u_track2.u_macro/A_DIN[37]``), one buffer bit (``u_buffer3.u_macro/A_DIN[10]``,
-0.006 ns) and five of the seven bits of lane 0's write pointer synchronizer
(-0.001 to +0.023 ns).

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 155 s
   PASS  drc          3 of 3 items passed, 2140 s
   SIGNOFF PASS faenza_ocr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   UTILIZATION PASS: 51.58% within 51.0% to 53.0%
   0 of 7 steps failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release2
     - Run release3
   * - utilization (project bound 51% to 53%)
     - 51.59%
     - 51.58% (71,776 cells, 1,124,349 um2, and 757,789 um2 of macros)
   * - setup, func, slow
     - +0.170
     - +0.206
   * - hold, func, slow / typ / fast
     - +0.079 / +0.080 / +0.003
     - +0.076 / +0.080 / +0.035
   * - sign-off's shift setup figure, slow (the recovery check on
       ``core_rst_n``)
     - +1.475
     - +1.459
   * - hold, shift, slow / typ / fast
     - +0.251 / +0.119 / +0.031
     - +0.253 / +0.119 / +0.032
   * - core_clk insertion / skew, slow
     - 2.445 / 0.438
     - 2.446 / 0.437
   * - lane clock skew; insertion, slow
     - 0.021 to 0.095; at most 1.098
     - 0.021 to 0.089; at most 1.114
   * - Gray widest spread / longest bit
     - 0.638 / 1.006
     - 0.636 / 1.004 (lane 3 write pointer)
   * - clock slew, typ
     - 105 ps
     - 110 ps
   * - power / IR drop
     - 112.7 mW / 0.167% (2.00 mV)
     - 112.7 mW / 0.167% (2.00 mV)
   * - DRC markers, electrical
     - 0, clean
     - 0, clean
   * - mutants; coverage
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20; 99.7% lines, 99.0% branches

The worst functional hold is now +0.035 ns at the fast corner, from
``u_carrier_pipe1.wb_data[36]`` into ``u_track2.u_macro/A_DIN[36]``, and the
worst of all hold checks is +0.032 ns in shift mode at the fast corner, into
a stage of lane 0's write pointer synchronizer. The latest core sink is
0.303 ns wire, 2.117 ns cell and 0.025 ns port (``scripts/clock_report.py``).
The eight chains hold 938 to 942 flops and 8 lockup latches, and flush at
exactly their lengths; gate-level simulation passed 24 of 24 items on the
synthesis and final netlists.

Layout picture: ``release3.png``, the GDS of this run, drawn by
``scripts/gds_picture.py``.
