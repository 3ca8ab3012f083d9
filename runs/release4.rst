Run release4: release 1.2, built from nothing at one commit
==========================================================

A clean clone of the repository at commit ``8567f5c`` built the design from
nothing with ``RUN=release4 RECORD=1 JOBS=8 make signoff``, in one make that
ran from 12:12 to 15:06 and ended with exit status 0. Against run
``release3`` (commit ``b42f13c``, ``runs/release3.rst``) its one change is
that the flow's stages order lists of database objects by name
(``by_name`` in ``flow/setup.tcl``) where they had sorted the objects'
handles, whose order changes from one session to the next. RTL, bench,
constraints and every other flow input are those of runs ``release2`` and
``release3``.

Two sessions of the clock tree stage at ``8567f5c`` on one placed database
wrote the same database. The whole build from nothing was run once, so that
it repeats exactly as a whole has not been shown.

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
     - as runs ``release2`` and ``release3``
   * - global route, before and after repair
     - -2.40 / -0.36
     - -0.06 / 0.00
     - 0 overflow; core_clk 2.678 ns, 0.466 ns skew
   * - detailed route, extracted
     - +0.05
     - -0.01
     - 99 violations and 47 antenna nets left for the repair rounds
   * - first repair round (estimate), then its extraction
     - +0.01 / +0.02
     - 0.00 / -0.04
     - 21 buffers, 1 hold buffer, 101 antenna diodes, 247 nets routed
       again
   * - second repair round (estimate)
     - +0.05
     - 0.00
     - 11 buffers, 13 diodes, 36 nets; route fix 0 violations
   * - clock fanout stage, extracted
     - +0.05
     - -0.01
     - 0 buffers added
   * - setup and hold repair ``5_7_eco`` (estimate)
     - +0.05
     - +0.02
     - 0 cells sized, 8 delay cells, 16 nets routed again, 0 violations

The eight delay cells went ahead of one track memory bit
(``u_track2.u_macro/A_DIN[37]``), two buffer bits (``u_buffer1.u_macro/A_DIN[10]``
at -0.011 ns and ``u_buffer3.u_macro/A_DIN[10]``) and five of the seven bits
of lane 0's write pointer synchronizer (-0.004 to +0.024 ns).

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 155 s
   PASS  drc          3 of 3 items passed, 2302 s
   SIGNOFF PASS faenza_ocr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   UTILIZATION PASS: 51.58% within 51.0% to 53.0%
   0 of 7 steps failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release2
     - Run release3
     - Run release4
   * - utilization (project bound 51% to 53%)
     - 51.59%
     - 51.58%
     - 51.58% (71,765 cells, 1,124,228 um2, and 757,789 um2 of macros)
   * - setup, func, slow
     - +0.170
     - +0.206
     - +0.196
   * - hold, func, slow / typ / fast
     - +0.079 / +0.080 / +0.003
     - +0.076 / +0.080 / +0.035
     - +0.062 / +0.079 / +0.010
   * - sign-off's shift setup figure, slow (the recovery check on
       ``core_rst_n``)
     - +1.475
     - +1.459
     - +1.528
   * - hold, shift, slow / typ / fast
     - +0.251 / +0.119 / +0.031
     - +0.253 / +0.119 / +0.032
     - +0.248 / +0.120 / +0.033
   * - core_clk insertion / skew, slow
     - 2.445 / 0.438
     - 2.446 / 0.437
     - 2.439 / 0.433
   * - lane clock skew; insertion, slow
     - 0.021 to 0.095; at most 1.098
     - 0.021 to 0.089; at most 1.114
     - 0.022 to 0.086; at most 1.105
   * - Gray widest spread / longest bit
     - 0.638 / 1.006
     - 0.636 / 1.004
     - 0.636 / 1.004 (lane 3 write pointer)
   * - clock slew, typ
     - 105 ps
     - 110 ps
     - 109 ps
   * - power / IR drop
     - 112.7 mW / 0.167%
     - 112.7 mW / 0.167%
     - 112.7 mW / 0.167% (2.00 mV)
   * - DRC markers, electrical
     - 0, clean
     - 0, clean
     - 0, clean
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Coverage is 99.7% of lines and 99.0% of branches, and gate-level
simulation passed 24 of 24 items on the synthesis and final netlists.

The worst functional hold is +0.010 ns at the fast corner, on the delay
cell's branch into ``u_buffer1.u_macro/A_DIN[10]``, where the stage's
estimate had put the worst hold at +0.02 ns after the insertion. As on run
``release2``, the margin on an SRAM data pin comes out smaller than the
estimate. The latest core sink is 0.301 ns wire, 2.113 ns cell and 0.025 ns
port (``scripts/clock_report.py``). The eight chains hold 938 to 942 flops
and 8 lockup latches, and flush at exactly their lengths.

Layout picture: ``release4.png``, the GDS of this run, drawn by
``scripts/gds_picture.py``.
