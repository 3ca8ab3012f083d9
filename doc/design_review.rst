Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and were given only the requirements, the plan and the sign-off
limits. A second review of the plan and the requirements followed. Each
finding below has a failing case, and the plan or the design carries its fix.
The last column names the bench run, run record or check that covers it. The
bench runs are described in the verification chapter.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One lane disabled, or its clock dead: no set ever has all four buffers
       non-empty, the others overflow and realign for ever, and the core waits
       for ever for the dead lane's stop report.
     - high
     - Sets, locking and stop reports count active lanes only. An inactive
       lane's composite is zero and its contexts invalid. A lane silent for
       four frames times out, leaves the active lanes and raises ``irq``.
     - bench run ``test=lane_down`` (one lane disabled, one lane clock
       stopped mid-frame)
   * - DR-2
     - The run request drops in the lane cycle in which a sample completes,
       the stop report overtakes the pointer's last Gray step, and one lane
       stays a channel behind.
     - high
     - The stop report rises two lane cycles after the last pointer move.
       The core also waits for a report formed after the lane saw the drop.
     - bench run ``test=run_drop``
   * - DR-3
     - A track-window write granted in cycle 15 lands between a pass-2 read
       and the write-back of the same word and is lost.
     - medium
     - Window writes only in cycles 8-9 (even lanes) and 12-13 (odd lanes).
     - bench run ``test=registers`` (64 window trials)
   * - DR-4
     - At legal lane rates no set starts with the next one waiting, so the
       set interval can never be measured.
     - medium
     - ``CTRL.hold`` stops the scheduler while the lanes keep writing. The
       workload holds about three frames and measures the backlog.
     - bench run ``test=workload`` (``FIGURE set_interval_cycles``)
   * - DR-5
     - Two climax carriers at nearly equal level swap on every sample.
     - medium
     - Per-channel hysteresis, 1.5 dB after reset.
     - bench run ``test=workload`` (two channels with carriers within
       0.5 dB on two lanes)
   * - DR-6
     - A core reset alone or a register-bank reset alone leaves the
       registers and the core's behaviour in disagreement.
     - medium
     - The whole configuration is resent when ``presetn`` is released and
       when the core's alive flag rises. No run request before a complete
       copy.
     - bench runs ``test=core_reset`` and ``test=apb_reset``
   * - DR-7
     - A pipeline needs about 280,000 um2 of cells, more than the space
       between its track memories.
     - high
     - Each pipeline region is its sandwich plus the east strip beside it, at
       a density of at most 0.65.
     - placement run record (region densities, layout picture)
   * - DR-8
     - The locked cell limit is twice the estimate, and the clock skew and
       insertion targets have no locked goal.
     - high, no change
     - The planned size stays 31,000 and no logic is added to reach a size.
       The project's own clock script measures skew and insertion at both
       corners.
     - first synthesis count in the run records; the clock script of the
       first full pass
   * - DR-9
     - The plan counted about 600 flops per pipeline where its own stage
       table needs about 1,250.
     - medium
     - Flops recounted, area estimate 700,000 um2.
     - first synthesis record (flops and area against the estimate)
   * - DR-10
     - With fixed coordinates the north macros leave a core shorter than
       about 1,380 um.
     - medium
     - Macros placed by query relative to the core edges, with stated halos.
     - the floorplan check in CI
   * - DR-11
     - A lane reset's pointer jump reaches the core before the lane's ready
       flag drops, so one set takes a four-frame-old sample.
     - low
     - The core sees each lane reset through its own synchronizer, ahead of
       the pointer.
     - bench run ``test=lane_reset``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The core's lane-reset synchronizer asserts at once, so its output
       changes at any point of the core cycle and feeds running logic as
       data.
     - high
     - The lane reset reaches the core logic only through a two-flop
       synchronizer, as data, and the write-pointer synchronizer has four
       stages so the flag still arrives before the pointer jump.
     - crossing check (synchronizer structure); bench run ``test=lane_reset``
   * - 2
     - After a core reset all four slots of a lane hold the same word, track
       the same carrier and never separate.
     - high
     - The track clear writes each slot's own start frequency
       (``SLOT_FREQ0`` to ``SLOT_FREQ3``, distinct after reset).
     - bench run ``test=core_reset`` (slot frequencies read back)
   * - 3
     - ``presetn`` alone clears the held address and data of a pending track
       write while the core uses them.
     - medium
     - Crossing payloads are held in registers without reset that change
       only between handshakes, with four-phase requests.
     - control unit bench (24 ``presetn`` resets and 24 core resets in
       mid-transfer, copy never torn); bench run ``test=apb_reset``
   * - 4
     - A window write to the channel in progress is granted between its
       pass-1 and pass-2 reads and affects this set.
     - medium
     - Such a write is held to the next frame's window cycles.
     - bench run ``test=registers`` (64 window trials)
   * - 5
     - A lane clock that returns after the timeout resumes writing in
       mid-frame into a running set.
     - high
     - On a timeout the lane's lock status is cleared and its run request
       held low. It rejoins only after it has reported stopped and locked
       again, through a realignment that flushes its read pointer.
     - bench run ``test=lane_down``
   * - 6
     - The stated four-frame hold limit overflows at 96 words of skew, and
       holds accumulate.
     - medium
     - A hold lasts at most three frames and starts only when
       ``STATUS.drained`` is set.
     - bench run ``test=workload`` (three-frame hold at 96 words of skew)

Findings of the implementation
------------------------------

Work after the reviews changed the plan where a run showed a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IF-1
     - With the track memories 40 um east of the buffers, the inner macro
       rows block Metal2 and Metal4 from the west edge to x = 1,558 um except
       for the 40 um gap, and about 1,370 nets must cross each row there.
       The first global route overflowed by 57,817.
     - high
     - Track memory column against the east edge, leaving a 570 um channel
       between the columns.
     - floorplan run record (quick global route 18,865 to 651 overflow);
       floorplan check in CI
   * - IF-2
     - The netlist has 52,000 logic cells and 1.08 mm2 of standard cells,
       so the planned 2,010 x 1,435 um die reaches 62% utilization at
       placement.
     - medium
     - Die derived again from the measured area, 2,255 x 1,610 um; fixed
       again at RTL freeze.
     - first placement run record
   * - IF-3
     - The amplitude update of the carrier pipeline runs from ``ka_shift_q``
       through the 19-bit gain shift, the 20-bit add with its rounding carry
       and the clamp into ``amp_7``. In run ``wire_model`` it has about 40
       gate levels and 6.6 ns of logic in the 7.142 ns period, and at
       sign-off it misses setup at the slow corner by 0.342 ns in pipeline 1.
       Pipeline 0 misses by 0.084 ns on ``amp_inverted_7``.
     - high
     - The change as reviewed, before any RTL, moves the shift by
       ``ka_shift_q`` into stage 6, which registers the 19-bit step
       (``amp_step_6``) in place of the 18-bit error. Stage 7 keeps the add,
       the rounding carry and the clamp, and kp and ki stay in stage 7. No
       output moves, the notch keeps its timing and the schedule stays at 18
       cycles a set. A set then uses the ka that the configuration copy held
       in cycle 5 instead of cycle 6.

       The change is bit-exact with the model and is accepted on these
       conditions:

       * The unit bench loads ``ka_shift`` in cycle 5 of each set. kp and ki
         can stay in cycle 6, because no output of a pass-1 context depends
         on them.
       * ``kp_shift_q`` and ``ki_shift_q`` are registered once more, so that
         all three gains of a context come from the copy of one cycle (8
         flops a pipeline). Otherwise one pass-2 context per gain change
         takes ka from the old copy and kp and ki from the new one, contrary
         to the Configuration section of the Faenza-OCR interface.
       * The error keeps its 18-bit casts when it becomes a combinational
         term. Written as ``y_i_5 - amp_5`` the sample is zero-extended and
         every context with a negative y_i gets a wrong error.
       * Stages 6 and 7 of both pipelines meet setup in a placement run
         before the change counts as the fix. At sign-off the stage-6
         amplitude path of pipeline 1 had 0.424 ns of slack. 2.5 ns of its
         6.16 ns pass before the subtract starts, in ``y_i_5[4]`` (an
         ``sg13g2_sdfrbpq_1`` driving 0.21 pF) and an inverter driving
         0.18 pF, and the shift adds about 0.5 ns. Unless the ``y_i_5``
         nets are repaired the miss can move from stage 7 to stage 6, and
         the proposal's figure of well under 5 ns a stage does not hold.
       * The stage table, the gain timing and the stage-6 endpoint in the
         Carrier datapath chapter change with the RTL.
     - Checked on a copy of the change with the unit bench and vectors from
       the model (the 400 committed sets and 1,500 sets of seed 2). It
       passes with ka loaded in cycle 5 and fails with ka in cycle 6 (1,941
       and 8,416 mismatches) or without the casts. With kp and ki registered
       once more it passes with all three gains in cycle 5. The top-level
       bench changes the gains only while no set is compared with the
       model, so it needs no change, and neither do ``core_regs`` and
       ``faenza_ocr``. Synthesis of both versions with ideal wires at the
       slow corner gives 4.97 to 4.55 ns (45 to 40 cells) in stage 7 and
       3.62 to 4.15 ns in stage 6. After the RTL change it is covered by the
       unit bench and the setup check of the next sign-off run.

   * - IF-4
     - The routed design of run ``wire_model`` fills 54.22% of the
       2,255 x 1,610 um core, over the 53% that the outline allows.
     - medium
     - Die 2,307.36 x 1,648.08 um, sized for 52% of that run's routed cell
       and macro area (1,918,796 um2) at 1.4:1. Macros, pins, grid and the
       keep-out follow the edges by query.
     - utilization script at sign-off; floorplan check in CI
   * - IF-5
     - ``core_clk`` enters mid-west, about 1.1 mm from the middle of the
       core, and the stock tree of the core clock reaches 2.796 ns of
       insertion and 0.617 ns of skew at the slow corner (run
       ``wire_model``), over the 2.7 ns and 0.6 ns of the specification.
     - medium
     - ``core_clk`` and ``core_rst_n`` move to the north edge midway between
       the macro columns. The top of the tree is built by the flow: a buffer
       at the pin, the clock mux and a root buffer in the middle of the
       core's registers, six taps over the ungated registers and four taps
       below each pipeline's clock gate. The tree builder makes only the
       trees below the taps, and the earlier taps get buffers up to the
       latest tap's mean arrival. The SRAM clocks are advanced by 0.05 to
       0.3 ns instead of 0.35 to 0.9 ns, since the tree's skew counts them.
     - clock tree script at sign-off; the closure run record
   * - IF-6
     - The track window read-back mux (``win_lane_q`` selecting among four
       pipelines' ``track_q`` into ``win_rdata``) misses setup by 0.912 ns
       at sign-off of run ``wire_model``. The select fans out across the die.
     - medium
     - The select is a three-cycle path: ``win_lane_q`` loads with the
       window grant, ``win_rdata`` loads three edges later, and no grant can
       come in between because ``win_issued`` holds off the next one. The
       functional constraints declare it a multicycle path.
     - assertion in the bench's RTL checks (``tests/rtl_probes``), at every
       load of ``win_rdata``
   * - IF-7
     - In shift mode the lane and APB trees reach their registers about
       1.5 ns before the core tree, so every crossing between them, Gray
       bits included, misses hold (run ``wire_model``: -1.031 ns at the slow
       corner), and hold repair widens the Gray spread.
     - medium
     - Delay cells on each lane and APB clock mux's scan input bring its
       tree to the core tree's mean arrival under ``scan_clk``. The
       functional trees do not pass through them.
     - sign-off's shift-mode hold; Gray-bus report
   * - IF-8
     - Run ``release`` routed 1,879,692 um2 of cells and macros, 2% less
       than run ``wire_model``, so the IF-4 die left it at 50.56%, under the
       project's bound of 51% to 53%.
     - medium
     - Die 2,286.24 x 1,632.96 um (3,733,338 um2, 1.4001:1): the die nearest
       1.4:1 in whole sites and rows just inside the low end of the
       specification's die-area goal, 51.51% of run ``release``'s area. The
       rest of the floorplan follows the edges by query, as for IF-4.
     - utilization script at sign-off; floorplan check in CI

ECO 1 review
------------

ECO 1 (``eco/eco1.patch`` at commit ``8b9a7d4``, in ``rtl/`` since release 2.0) gates the realignment count with ``clear_done`` and
steps the ``ID`` revision. Its review was given the requirements, the
specification and the patch, and looked for a reset order, a mode change or a
counter case where the patched design is wrong. It found no defect in the
RTL. Each case below was simulated on the patched copy, and the tests named
in the last column are in the patched bench, at the end of the run given
(ECO 1 bench in the verification chapter). Where a case reads differently on
release 1.2's RTL, that is said.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - EC-1
     - The core leaves reset about 3 us ahead of the register bank, so the
       first configuration copy takes the lane enables from none to all
       four. Also with lane 2's clock stopped, whose timeout follows four
       frames later.
     - medium
     - Patched: every counter reads 0 after the clear, and the timeout
       counts one realignment. Release 1.2 counts 1, and 2 with the dead
       lane. This is the ECO's own case.
     - registers run (test-mode reset, core first), core_reset run
       (``dead_lane_core_first``), ``tests/release12_rtl/run.sh``
   * - EC-2
     - With every lane clock stopped the core leaves its stop early and
       waits in ``FLUSH``. A ``CTRL.lane_enable`` write and a lane reset then
       land before ``clear_done`` rises.
     - low
     - Both realignments happen, and neither counts (release 1.2 counts 2).
       The same two causes after the clear count 2. Intended; the
       specification now says that causes during the clear do not count.
     - apb_reset run (``causes_during_clear``)
   * - EC-3
     - Causes that arrive while the core is still stopping: two lane resets
       100 ns apart, two lane enable writes back to back, four lane clocks
       stopped together.
     - low
     - Each group counts once, on both RTLs. Existing behaviour, now in the
       specification. A reset of all four lanes before the core had left the
       stop after its own reset read 0 in the review; the bench instead waits
       two frames and then expects 1.
     - apb_reset run (``causes_during_clear``, ``reset_orders_together``),
       run_drop run (``lanes_off_and_on``, ``all_lanes_down``)
   * - EC-4
     - ``CTRL.run_enable`` set and cleared before the lanes have locked.
     - low
     - No realignment, because a clear of ``run_enable`` is a cause only
       while the start frame is picked or the lanes run. Cleared while
       aligned, it counts 1. Existing behaviour, now in the specification.
     - apb_reset run (``run_clear_before_lock``)
   * - EC-5
     - Every lane times out, then lane 0 comes back alone (active lanes from
       none to one), and software disables every lane and enables them
       again 2 us later.
     - medium
     - Lane 0's return counts 1 and audio resumes from lane 0, and the off
       and on writes count 2, as the specification lists. A plain gate on
       "some lane active" would have lost these counts.
     - run_drop run (``all_lanes_down``, ``lanes_off_and_on``)
   * - EC-6
     - Further reset orders from a stopped run: core and bank released
       together, and every domain reset with the lanes released 20 us after
       the clear.
     - low
     - All counters 0 and ``ID`` 0x4F430101.
     - apb_reset run (``reset_orders_together``), registers run
       (``reset_orders``)
   * - EC-7
     - ``ID`` read back to back with no idle cycle, around reads of other
       registers, after writes to ``ID``, after ``pslverr`` at 0x001 and
       0x100, after a refused and a stalled ``TRACK_CMD``, and in the first
       cycle after ``presetn``.
     - medium
     - Every read gives 0x4F430101 with the right ``pslverr``. On release
       1.2's RTL only the value differs.
     - registers run (``id_back_to_back``)
   * - EC-8
     - ``CNT_REALIGN`` wraps from 0xFFFF.
     - low
     - It reads 0 after one more realignment and 1 after the next. Closed
       for release 2.0 by a unit test that counts 65,537 events.
     - counter unit bench (``tests/unit/counters``, ``wrap``)
   * - EC-9
     - The patch's checks in the core_reset and apb_reset runs (0 after a
       core reset in mid-traffic, 1 for a bank reset in mid-traffic) also
       pass on release 1.2's RTL, because there the copy arrives inside the
       stop window.
     - low
     - Closed in release 2.1. The unit bench ``tb_late_copy_count`` runs a
       core reset alone in mid-traffic with ``pclk`` at 8.33 MHz, below the
       stated range of 20 to 50 MHz, because only so slow a ``pclk`` brings
       the copy to the core at cycle 78, past its 64-cycle stop window:
       ``CNT_REALIGN`` reads 0 on release 2.0's and 2.1's RTL and 1 on release
       1.2's. A bank reset alone counts one on every RTL, because the core's
       clear is done then, so that half is a regression check and the stated
       reason (the copy inside the stop window) held only for the core reset.
     - ``tests/unit/counters`` (``late_copy``), ``scripts/check.sh``
   * - EC-10
     - A lane reset: the interface description and the verification chapter
       say that it gives two realignments, one as it asserts and one when
       the lane has locked again. A trace of the lane_reset run for lane 1
       showed one realignment for each of its two resets, on both RTLs.
     - low
     - One realignment, as the reset asserts. The release is no cause, and a
       reset held past the lane timeout counts 3 and one timeout. The
       specification, the interface description, the alignment chapter and
       the verification chapter now say so (release 2.0).
     - counter unit bench (``lane_reset``); lane_reset runs (accept one or
       two)
   * - EC-11
     - The unit bench of the register bank (``tests/unit``) expects
       0x4F430100, and scan shift was only stood in for by random and
       all-ones starts before the test-mode reset.
     - low
     - Closed for release 2.0: the register bank's unit bench expects
       0x4F430101, and the scan flush bench shifts every chain, returns to
       functional mode through the resets and reads ``ID`` and the counters.
     - ``tests/unit/control``; ``SCAN_RETURN=1 tests/scan/run.sh`` (a step of
       ``make signoff``)

Release 2.0 review
------------------

Release 2.0 places the same RTL again with spare cells, shared tie cells and
the NWell spacing held by the floorplan. Its plan and the first trial
placements were reviewed for what breaks in scan, the clock trees, the
sign-off checks, the repair stages, the floorplan and the own scripts. The
review ran sign-off's ``structure``, ``crossings``, ``equiv`` and the early
run on a trial placement, and small timing experiments. It did not run the
routed stages, DRC, LVS or power, which runs ``release7`` and ``release8``
cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - R2-1
     - Each spare tie cell and its net had the same name, which no Verilog
       netlist can hold. Yosys stopped ``structure`` and ``crossings`` on the
       first trial.
     - high
     - The spare tie nets end in ``_low``. On a trial copy with the nets
       renamed, ``structure``, ``crossings`` and ``equiv`` passed with no
       ``[[allow]]`` entry, since the spare outputs reach no port and
       ``equiv`` leaves out registers that reach nothing.
     - sign-off of run ``release8``
   * - R2-2
     - The floorplan check's "every flop is a scan flop" failed on the spare
       flops.
     - high
     - A plain flop passes only if it is named as a spare, every input is on
       a tie cell and every output is open.
     - ``make check_flow``
   * - R2-3
     - A pin's ``set_clock_uncertainty -hold`` in the flow's SDC replaces its
       clock's setup uncertainty too, with 0.
     - medium
     - The SRAM clock pins carry their clocks' setup figures again (0.214 and
       1.953 ns).
     - ``constraints/flow.sdc``
   * - R2-4
     - The first spare cover sampled every fourth row and left out the bands
       at the macros' pin edges, and passed by 3 um.
     - medium
     - Every row is sampled every 4 um with those bands in, and groups are
       added until every point is within 145 um.
     - spare report on the final database
   * - R2-5
     - Shared tie nets can exceed the stated reach, and later legalization
       moves the ties.
     - low
     - The tie report judges the final database against 70 um.
     - tie report on the final database
   * - R2-6
     - Tie sharing after the placement's parasitic estimate stopped the
       repair with EST-0104.
     - high
     - Ties are shared before the estimate.
     - ``make place``
   * - R2-7
     - The flow's constraint check allowed unclocked spare clock pins by
       name alone.
     - low
     - The pin must also sit on a net that a tie cell drives.
     - ``make check_flow``
   * - R2-8
     - The documents said that every flop shifts on ``scan_clk`` and that the
       block has no spare cells.
     - low
     - The specification and the integration notes describe the spares,
       whose flops are held in reset with their clocks tied low.
     - this release's documents
   * - R2-9
     - The spare cells and their tie nets are ``dont_touch``, and half the
       register leaf nets of the trees already carry eight loads.
     - low
     - The integration notes' ECO procedure clears ``dont_touch`` first and
       takes a flop's clock from a leaf with room or a new leaf buffer.
     - integration notes, spare cells
   * - R2-10
     - The SRAM abstracts do carry antenna gate areas, against a comment in
       the global route stage.
     - low
     - ``check_antennas`` judges the nets into the SRAMs, tie nets
       included. The comment is corrected (commit ``92a2645``), and run
       ``release9`` rebuilt release 2.0 with it into databases equal to run
       ``release8``'s byte for byte.
     - sign-off ``antenna``, run ``release9``
   * - R2-11
     - After placement repair the worst setup slack read -0.156 ns against
       release 1.3's -0.091 ns.
     - medium
     - After the tree's repair setup read +0.04 ns as on release 1.3, at
       global route -0.07 ns (release 1.3: -0.36 ns), and at sign-off
       +0.130 ns (release 1.3: +0.196 ns).
     - run record ``release8``

Release 2.1 review
------------------

Release 2.1 is ECO 2, a metal-only change on release 2.0's routed database
(integration notes, Release 2.1). Its plan, the RTL and bench patch, the edit
script and the first routed result were reviewed before sign-off for what
breaks in the function, the new flops' resets, clocks and scan, timing at
their leaf, fanout, antennas without diodes, the base-layer proof and the
own steps. The review ran the stages on release 2.0's database, a harness
of the register bank alone, the bench on mutated RTL and sign-off's mutant
check; sign-off's other checks ran on the trial that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - E2-1
     - The ECO's timing stage stopped in both modes: it passed a list of
       cells where one is wanted.
     - high
     - Fixed; the stage loops over the cells.
     - ``eco/timing.tcl``
   * - E2-2
     - The detailed router took ``_000503_``, a net the edit never touched,
       round a longer way on Metal4 (antenna ratio 266 against 200), and the
       routing stage carried on.
     - high
     - A stage of its own (``eco/antenna.tcl``) takes the violating nets'
       wires away, routes them again with jumpers as the only repair, and
       fails if any violation is left. One round cleared it; no jumper was
       needed.
     - ``eco/antenna.tcl``, sign-off ``antenna``
   * - E2-3
     - The timing stage scaled slacks that are already in ns by 1e9, so its
       margins meant nothing, and it took every spare cell as rewired.
     - medium
     - Fixed: used spares are found by their outputs' nets in the database,
       13 cells and 2 flops, and the slacks are read as they are.
     - ``eco/timing.tcl``
   * - E2-4
     - The bench masked ``IRQ_STATUS`` and ``IRQ_ENABLE`` to bits 3 to 0, so
       all twelve runs passed with the set condition stuck at 0, and
       sign-off's mutant draw put no mutant on the new lines.
     - high
     - The registers run goes on to the new checks (full-word masks, the set
       with and without enable, clear, same-cycle write, ``presetn``, core
       resets in and across ``presetn``, a short and a long reset). It fails
       on release 2.0's RTL on the ID and bit 4 alone, and catches each of
       13 hand mutants of the new lines.
     - ``eco/eco2.patch``, ``eco/release20_rtl_bench.sh``
   * - E2-5
     - The two new flops are clocked by ``scan_clk`` in test mode but on no
       chain, while the documents still called every spare flop tied off.
     - medium
     - The specification and the integration notes (Scan) say so, and the
       scan step counts clocked flops on no chain: 0 for release 2.0, 2 for
       release 2.1.
     - ``tests/scan/run.sh``
   * - E2-6
     - The flops sit in group 058 and the read and ``irq`` terms in group
       057, so three flop outputs run about 200 um, and the ``pwdata[4]``
       copy taken is the one nearest the bank's centre, not the cells.
     - low
     - Accepted: the rewired paths hold +0.150 ns or more at every corner in
       both modes. A later ECO should rank nets by distance to the spare.
     - ``eco/timing.tcl``
   * - E2-7
     - Four edited nets now carry eight loads, the limit.
     - low
     - Noted for the next ECO, with the cover of the untouched groups
       (249.69 um from the bank's area) in the spare report.
     - ``scripts/spare_report.py``
   * - E2-8
     - Wording: the leaf choice, an incremental global route that the stage
       does not run, a stale bench comment, and ``irq`` for a driver that
       writes all ones to ``IRQ_ENABLE``.
     - low
     - Corrected.
     - this release's documents
   * - E2-9
     - The sign-off script's step count left out the step whose failure it
       counted.
     - low
     - Fixed; the count names the sign-off command and the own steps.
     - ``scripts/signoff.sh``
   * - E2-10
     - ``make signoff`` runs release 2.0's sign-off beside the ECO's stages
       on 15 cores, so a tool could time out.
     - low
     - Both sign-offs keep ``patience = 2``. The run's times are in its
       record.
     - run record ``eco2``


Release 2.2 faults
------------------

Five faults of release 2.1's RTL broke rules of the interface description and
the specification. Release 2.2 repairs each at its cause, and its layout is
made again from the RTL (integration notes, Release 2.2). Each fault has a test in
the repair bench that fails on release 2.1's RTL and passes on release 2.2's
(verification, Release bench and repair bench).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - F22-1
     - A lane could start a run two frames before the others. ``lane_rx``
       loads ``start_q`` in the lane cycle in which the synchronized run
       request rises and compared the decoded marker with the old value in
       that cycle, so a request whose rise met the marker numbered with the
       previous start frame started the lane there. Stops of every kind, and
       a lane that rejoins after its clock stopped, could place the rise
       there.
     - high
     - No start is taken in the cycle in which ``run_sync`` rises. S is then
       most of a frame ahead of every lane (the pick adds two frames to the
       largest reported number), so the marker numbered S comes later.
     - ``tests/repair`` (``start_frame``), lanes unit bench
   * - F22-2
     - The track clear after a core reset could start from a stale copy: the
       bank kept a request raised across the core's reset, the core took the
       first request it saw as the copy that sets ``cfg_valid``, and the
       fresh copy came 8 to 20 words into the clear.
     - high
     - The bank withdraws a request while it sees the core in reset and
       offers a fresh copy once it sees it alive. The core takes a request
       only after it has seen the request low while alive, so the clear
       always starts from a copy made after the bank saw the core alive.
     - ``tests/repair`` (``clear_config``)
   * - F22-3
     - A window write whose setup phase met a reset of a few nanoseconds
       ended with ``pslverr`` and was done after the clear, because the bank
       starts a command on its delayed view of the core and the core kept
       the request after the bank withdrew it.
     - medium
     - The core accepts a window request only while ``clear_done`` is set.
     - ``tests/repair`` (``window_reset``)
   * - F22-4
     - ``STATUS`` showed snapshot bits with ``core_alive`` 0 for one
       ``pclk`` cycle, because ``status_fresh`` falls a cycle after the
       bank's alive flag.
     - low
     - Every snapshot field, and ``clear_done`` through ``core_ready``, is
       gated with the alive flag as well.
     - ``tests/repair`` (``status_stale``)
   * - F22-5
     - Line errors, overflows and timeouts of several lanes in one core
       cycle counted once, so four lanes timing out together at start-up
       read ``CNT_TIMEOUT`` 1.
     - medium
     - ``deskew_reader`` sends the number of lanes with an event (0 to 4)
       and ``core_regs`` adds it. ``CNT_REALIGN`` still counts one
       realignment however many lanes caused it.
     - ``tests/repair`` (``event_counts``)
   * - F22-6
     - The clear reads the core's configuration copy for every word, so a
       ``SLOT_FREQn`` write whose copy arrives during the clear changes the
       words cleared after it.
     - low
     - Stated in the interface description (Resets of one domain). No test
       covers it.
     - verification, Open points
   * - F22-7
     - The late-copy unit bench (EC-9) runs ``pclk`` at 8.33 MHz, below the
       20 to 50 MHz that the specification now states.
     - low
     - Kept on purpose. At 20 MHz the copy reaches the core about 50 core
       cycles after the reset's release (16 cycles to ``core_alive``, up to
       three ``pclk`` edges to the bank's alive flag, one to the request and
       two core cycles to its synchronizer), inside the 64-cycle stop
       window, and the bench needs a copy past the window to tell release
       1.2 apart. It passes on release 2.2's RTL.
     - ``tests/unit/counters`` (``late_copy``)
   * - F22-8
     - Sign-off mutant 15 (the second flop of the core's synchronizer of the
       configuration request without its reset) was caught by the test-mode
       reset and now survives.
     - low
     - Listed. The core looks at the request only once ``core_alive`` is
       high, 16 cycles after the release, when the flop holds the request's
       true value in every mode, so no test at the ports can catch it.
     - verification, Mutation check
