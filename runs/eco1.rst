Run eco1: ECO 1 on release 1.2's routed database (release 1.3)
==============================================================

ECO 1 makes two functional changes to release 1.2 after hand-off, as an ECO on
its routed database. ``CNT_REALIGN`` no longer counts the first configuration
copy when the core leaves reset well ahead of the register bank, and ``ID``
steps its revision field to 0x4F430101. The RTL and bench change is
``eco/eco1.patch``, which ``eco/prepare.sh`` applies to a copy of ``rtl/`` and
``tb/`` under ``build/eco``. The frozen ``rtl/``, ``tb/``, ``flow/`` and
``constraints/`` are release 1.2's, so ``make`` still builds release 1.2's
database, and the ECO's stages (``eco/eco.mk``) start from it.

Run ``release5`` is the release build: a clean clone of commit ``8b9a7d4``
with ``RUN=release5 RECORD=1 JOBS=8 make signoff``, which built release 1.2
from nothing, signed it off while the ECO's stages ran, and then signed off
the ECO. Both configurations gave ``SIGNOFF PASS`` (release 1.2 with 28
checks, release 1.3 with 29), and all seven of the project's own steps passed
on both. The make was terminated once, at 00:17, by a kill meant for another
run, in the same second that its detailed route stage finished; that
database was complete and equal byte for byte to run ``release4``'s, and a
second ``make signoff`` in the same clone went on from the next stage.

Run ``release6``, a second clean clone of the same commit, ran the same
command once, uninterrupted, from 00:19 to 04:18, with the same verdicts on
both configurations and all own steps passing. Its release 1.2 and ECO
databases are equal byte for byte to run ``release5``'s, and every sign-off
figure of both configurations is equal but the simulator's wall time.

Release 1.2 as rebuilt repeated run ``release4`` exactly: the databases from
detailed placement to ``6_final.odb`` are equal byte for byte, and every
sign-off figure is equal but the simulator's wall time. The ECO's databases
(``7_2_eco_repaired.odb``, ``7_2_eco.odb``) are equal byte for byte to those
of its trial on run ``release4``'s database with the same scripts. A first
trial, with the edit of commit ``c80f198``, passed every check of the ECO's
sign-off but ``electrical`` and ``record``.

The change
----------

``deskew_reader`` now loads ``ev_realign`` with ``realign && clear_done``, so a
realignment counts only once the track clear after the core's reset is done,
and ``apb_regs`` reads 0x4F430101 at address 0x000. The reasons and the
outcome of every reset order are in the specification (Alignment) and the
interface description (Counters), and the review of the patch is in the
design review (ECO 1 review).

The netlist edit, ``eco/edit.py``, finds every net by query from the
registers that the patch touches, since a fresh synthesis restructures far
from a two-line change:

* the D net of ``u_deskew_reader.ev_realign`` is the realignment trigger, and
  of the three nets that carry ``u_scheduler.clear_done`` through buffers and
  inverters, the one with a pin nearest that register is tapped. It is the
  inverted copy ``net25190``, so the gate is an ``sg13g2_nor2b_1``.
* in the fan-in of the 32 read data registers, random patterns of the cells'
  Liberty functions pick out the address decode ``paddr == 0x000`` (four
  nets) and a read capture net that gives ``psel & ~pready & ~pwrite`` with it
  (two nets). An ``sg13g2_a21o_1`` adds their product to bit 0's D.

A tapped net must have room for one more sink under sign-off's fanout limit
of 8. The first trial tapped the buffered decode net ``net22551``, which then
had nine sinks and failed sign-off's ``electrical`` check; the edit now takes
the unbuffered ``_082322_``. The stage's own report::

  realignment count: sg13g2_nor2b_1 eco1_realign_count = net21207 (realign) and net25190 (inverted clear_done, one of 3 copies, 4 sinks) into u_deskew_reader.ev_realign$_DFF_PN0_/D
  ID revision: sg13g2_a21o_1 eco1_id_revision = net21006 (read capture, one of 2, 8 sinks) and _082322_ (paddr == 0x000, one of 4, 2 sinks) or _083104_ (old D) into u_apb_regs.prdata\[0\]$_DFFE_PN0P_/D
  placed eco1_realign_count at (322.08, 472.50) um, 2.40 um wide, beside u_deskew_reader.ev_realign$_DFF_PN0_
  placed eco1_id_revision at (1235.04, 79.38) um, 3.36 um wide, beside u_apb_regs.prdata\[0\]$_DFFE_PN0P_
  fill taken out: 3 cells, FILLER_122_645 (sg13g2_fill_8), FILLER_122_653 (sg13g2_fill_8), FILLER_18_2552 (sg13g2_fill_8)
  nets to route: 7: net21207, net25190, eco1_ev_realign_d, _083104_, net21006, _082322_, eco1_prdata0_d

Each gate went into a run of fill in the row nearest its register, and only
the fill under it (three ``sg13g2_fill_8``) was taken out. The flow's own
post-route routing stage, ``flow/eco_route.tcl``, unchanged, then routed the
seven nets whose pins changed: a global route for guides and the detailed
router, which keeps every wire the database holds. Its first pass
left 25 violations where the new wires met others, and three more passes
cleared them (25, 4, 2, 0), with no antenna violation. ``eco/size.tcl`` timed the gates on the flow's extraction
and needed no swap, and ``eco/finish.tcl`` put fill back into the rest of the
freed sites (five cells).

Figures
-------

Sign-off of release 1.2 and of release 1.3 in run ``release5``, on
sign-off's own extraction. Slack in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, func, slow / typical / fast
     - +0.196 / +1.874 / +2.550
     - +0.196 / +1.874 / +2.550
   * - hold, func, slow / typical / fast
     - +0.062 / +0.079 / +0.010
     - +0.062 / +0.079 / +0.010
   * - setup, shift, slow / typical / fast
     - +1.528 / +2.866 / +3.631
     - +1.528 / +2.866 / +3.631
   * - hold, shift, slow / typical / fast
     - +0.248 / +0.120 / +0.033
     - +0.248 / +0.120 / +0.033
   * - core_clk tree, slow: insertion / skew
     - 2.439 / 0.433
     - 2.439 / 0.433
   * - power, static IR drop
     - 112.7 mW, 0.167%
     - 112.7 mW, 0.167%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - placed cells
     - 71,765
     - 71,767
   * - utilization
     - 51.58%
     - 51.58%
   * - frozen: ports, pins, pin order, outline, clock tree, placement
     - 
     - 0 changes each
   * - cells added, removed, resized, moved
     - 
     - 2, 0, 0, 0 (targets at most 2, 0, 0, 0)
   * - nets rerouted
     - 
     - 8 (target at most 16)

Sign-off's ``frozen`` check takes release 1.2's final database, fill
included, as its start. It counted neither the three fill cells taken out nor
the five put back as start cells removed or cells added, so the start is that
database itself and not the routed one before fill.

The eight rerouted nets are the seven that the edit listed and one that the
router moved while it cleared the new wires' violations. The worst paths of
every mode and corner are release 1.2's, so the block's slack does not move
beyond the last picosecond. The new gates' own paths, on the flow's
extraction (``eco/size.tcl``), have 3.358 ns of setup and 0.556 ns of hold
(``eco1_realign_count``) and 3.499 ns and 0.318 ns (``eco1_id_revision``).
The patched copy's synthesis, the reference of the equivalence check, has
52,813 logic cells against release 1.2's 52,040, which is why the ECO is
found by query and not by a netlist diff.


The ECO's cells
---------------

.. image:: eco1_realign.png

``eco1_realign_count`` (outlined) beside ``u_deskew_reader.ev_realign``, at
(322.08, 472.50) um, 45 x 35 um of the GDS.

.. image:: eco1_id.png

``eco1_id_revision`` (outlined) beside ``u_apb_regs.prdata[0]``, at
(1235.04, 79.38) um, 46 x 35 um of the GDS.

The pictures are drawn by ``scripts/gds_picture.py`` with ``--window`` and
``--mark``.

What was not checked
--------------------

* ``eco/size.tcl`` was seen to fail on a database without the ECO's gates
  (``gate eco1_realign_count is not in the database``, exit status 1), and
  ``eco/edit.py`` stops with a Python error, not a message of its own, on a
  database that already holds them.
* The review's cases that the bench does not hold (the counter's wrap, a scan
  shift before a functional reset) are listed in the design review, ECO 1
  review.

