# Faenza-OCR

Faenza-OCR is the signal processor of an airband ground-monitoring receiver
SoC, implemented as one flat block, `faenza_ocr`, on IHP SG13G2 at 140 MHz.
Four antenna lanes each deliver 64 channels of complex samples at 96 ksps on
their own recovered clocks. The block aligns the lanes, tracks up to four AM
carriers per channel on every antenna with two carrier pipelines, notches
the carriers out of each other, picks the strongest one with hysteresis and
sends its synchronously demodulated audio on a 32-bit valid/ready stream. An
APB3 port holds configuration and status. There are eight SRAM macros (four
two-port elastic buffers and four single-port track memories).

![routed GDS](runs/release13.png)

The picture is release 2.2's GDS from run `release13` (2,286.24 x 1,632.96 um
die, elastic buffers on the west edge, track memories against the east edge,
keep-out at the northeast corner, `core_clk` on the north edge), drawn by
`scripts/gds_picture.py`.

**Release 2.2** is a new layout of release 2.1's function with five faults
of release 2.1's RTL repaired (design review, Release 2.2 faults, F22-1 to
F22-5): a lane could start a run two frames off the others, the track clear
after a core reset could start from a stale configuration copy, a window
write could be done after the clear of a short core reset, `STATUS` showed
snapshot bits for one `pclk` cycle after the core was seen in reset, and
events of several lanes in one core cycle counted once. `ID` reads
0x4F430103. The outline, pins, macros and grid are release 2.0's and 2.1's,
and the pin, outline and strap tables are equal to theirs.

**Release 2.2 is signed off**: run `release13`, a clean clone at commit
`e390027` with `make signoff`, gave **SIGNOFF PASS** (29 checks, the lock
passing) and 9 of 9 steps (`runs/release13.rst`). Its build folder was given
the stages through global route of a trial built from the same files at the
same thread counts; detailed routing, the repair rounds, the GDS, the views
and sign-off ran in the clone. Three earlier clean clones of release 2.2
were stopped (`runs/release11.rst`): run `release10` on rebuffer chains
(taken out since commit `4fb48e1`), run `release11` because global route
detoured `lane_clk2`'s tree (2.56 ns) round the north buffer channel and
detailed route left 4,125 violations, and run `release12`, whose channel-exit
blockages did not help. The cause was the placement: lane cells moved into
the channel at the x where global placement had left them piled up to a
density of 0.97. Since commit `e390027` they are spread along the channel
(`flow/global_place.tcl`), and detailed route ended with 0 violations.

**Release 2.1** is ECO 2, a metal-only change of release 2.0 that added
`IRQ_STATUS[4]` `core_reset` and `IRQ_ENABLE[4]` from 13 spare cells and
reads `ID` 0x4F430102 (`runs/eco2.rst`). Run `release9` gave **SIGNOFF
PASS** on release 2.0 and on release 2.1 at commit `3296bb3`; both are
built at commit `7dd882b`, where `make signoff` builds release 2.0 from
`rtl/` and applies ECO 2 (`eco/`) on its routed database, files that stay in
the tree outside the build and the test command.
**Release 2.0** is a new layout of release 1.3's RTL with spare cells,
shared tie cells and the SRAM NWell spacing held by the floorplan, built at
commit `5369ff0` by run `release8` in one `make signoff` from nothing with
**SIGNOFF PASS** (`runs/release8.rst`). **Release 1.3** (ECO 1, `ID`
0x4F430101) and **release 1.2** are built and signed off at commit
`8b9a7d4` (runs `release4` to `release6`, `runs/eco1.rst`). Earlier:
release 1.1 (commit `16faca0`, run `release2`), release 1.0 (commit
`9f63aa0`, run `release`, which missed the utilization bound).

**RTL freeze.** The RTL is frozen at commit `a385076` (the pipelines register
their own loop gains). Later RTL changes need a reason from a report, a review
finding or a failing test: commit `1424772` (review entry IF-3, from run
`wire_model`), ECO 1 (EC-1 to EC-11), ECO 2 (E2-1 to E2-10) and the release
2.2 repairs (F22-1 to F22-5, each with a failing test of the repair bench).

## Targets and results

Release 2.2's figures. The layout rows come from the sign-off of run
`release13` at commit `e390027`; the RTL and bench rows equal that run's and
those of `make check` at commit `a0995e3` (a clean clone with an empty
`HOME`, 14 passed, 0 failed).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup, functional mode | 7.142 ns, 5% OCV | +0.361 ns at the slow corner (release 2.0: +0.130 ns) | sign-off `slack` |
| Hold, functional mode | no negative slack | +0.163 ns slow, +0.103 ns typical, +0.044 ns fast | sign-off `slack` |
| Hold at the SRAM inputs | no negative slack, with a margin | +0.050 ns fast (`u_track3.u_macro/A_ADDR[0]`) | `scripts/sram_hold.tcl` on sign-off's parasitics |
| Scan shift | 25 MHz, both corners | setup +0.272 ns slow against the reset ports' 5.0 ns `set_max_delay` (recovery of a `u_lane_rx3` flop from `lane_rst_n3`; release 2.0: +0.752 ns); hold +0.218 ns slow, +0.103 ns typical, +0.034 ns fast | sign-off `slack` |
| Throughput | at most 18 core cycles per set | 18.00 | sign-off `bench` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | all runs pass, 48,065 cycles; gate-level runs pass on the synthesis and final netlists | sign-off `bench`, `gatesim` |
| Repairs | each fault of release 2.1 caught | 5 of 5 repair tests pass, and each fails on release 2.1's RTL on its own check | `tests/repair/run.sh` |
| Earlier RTL | the bench tells releases apart | the release's bench fails on release 2.1's RTL on the `ID` alone; the locked bench fails on release 1.2's on ECO 1's count and `ID` alone | `tests/release21_rtl`, `tests/release12_rtl` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% (two survivors; Faenza-OCR verification, Mutation check) | sign-off `mutants` |
| Equivalence, crossings, structure | final netlist | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | pass | sign-off `sdc`, `constrained`, `exceptions`; `--early` on the placed database in `make check` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | pass: insertion 2.503 ns, skew 0.409 ns at the slow corner | `scripts/clock_report.py` on sign-off's parasitics |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | pass: skews 0.031 to 0.085 ns, insertion at most 1.145 ns at the slow corner | same |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | pass: worst spread 0.156 ns (lane 2 write pointer, slow), longest bit 0.557 ns (lane 2 read pointer) | `scripts/gray_report.py`, `doc/gray_buses.rst` |
| Outline and pins | landscape 1.4:1, 52% utilization; die area 3,730,000 to 3,877,000 um2; release 1.3's pins | 2,286.24 x 1,632.96 um, 3,733,338 um2 (the die-area goal passes); 51.58% routed, inside the project's bound of 51% to 53%; pin, outline and strap tables equal to release 2.0's | `scripts/utilization.py`, `scripts/pin_table.py`, sign-off `goals` |
| Tie cells | at most 2,000, eight loads a tie | 1,784, largest fanout 8, farthest load 55.68 um from its tie (bound 70 um) | `scripts/tie_report.py` |
| Spare cells | groups within 150 um of every standard cell, about 3% of the standard-cell area | 116 groups of 18 cells, 32,202 um2 (2.86%), farthest cell 147.51 um | `scripts/spare_report.py` |
| Scan chains | eight chains, every bit shifts, functional mode after a shift | flush passes on the final netlist (940 to 943 flops a chain); the return reads `ID` 0x4F430103 and every counter 0 | `tests/scan/run.sh` with `SCAN_RETURN=1` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Power and static IR drop | 3% per rail | 111.2 mW; static IR drop 0.133% (1.60 mV) | sign-off `power`, `ir` |
| Routing, LVS, antennas | clean | pass: 0 router violations, LVS clean, antenna check passes, grid connected | sign-off `routing`, `lvs`, `antenna`, `parasitics`, `grid` |
| DRC | no marker | pass, 0 markers | sign-off `drc` |
| Electrical | Liberty and SDC limits | pass | sign-off `electrical` |
| Clock slew | 150 ps typical | pass, 95 ps | sign-off `clocks` |

## Status

Closed:

* Release 2.2's RTL: the five faults of release 2.1 repaired at their cause
  (F22-1 to F22-5), ECO 2's function folded into `rtl/`, `ID` 0x4F430103.
* The repair bench (`tests/repair`): one top-level test per fault, passing
  on `rtl/` and each failing on release 2.1's RTL on its own check; the
  release's bench (`tests/bench/bench.patch` on a copy of the locked bench)
  failing on release 2.1's RTL on the `ID` alone; unit benches updated.
* Documents: the five repaired rules stated where their function is
  described; the `pclk` range (20 to 50 MHz, with its reason), the reset
  value of `LOCK_THRESHOLD`, the rebuilt carrier, the pass-2 input and the
  cancelled composite's wrap, the amplitude that selection uses, line errors
  of disabled lanes, the lane timeout, the refused `TRACK_CMD`, window
  amplitudes above 32767 and loop gains in mid-set.
* Release 2.2's layout and sign-off: run `release13` at commit `e390027`,
  **SIGNOFF PASS** and 9 of 9 steps; `runs/signoff.csv`, the generated
  tables in `doc/generated` and the Gray-bus CSVs in `runs/` are its.
* The flow takes out rebuffer chains after each setup repair before routing
  (`flow/rebuffer_chains.tcl`), and spreads the lane cells that it moves
  into a buffer channel along the channel (`flow/global_place.tcl`).
* Release 2.1 and release 2.0, signed off at commit `3296bb3` and buildable
  at commit `7dd882b`; releases 1.3 and 1.2 at commit `8b9a7d4`.

Open:

* Nothing of release 2.2. `signoff/pending` is empty because no check of
  the sign-off command is waived.

Known weaknesses, not targets:

* The buffer channels on the west edge stay crowded. After the spreading,
  the north channel's cells stand at densities of up to 0.79 in 50 um bins
  at global route (run `release11`: 0.97), the global router still needed
  six extra passes, and the first detailed-route pass left 24,655
  violations that later passes cleared (`runs/release13.rst`). The spreading fills each 25 um column to
  the placement density of 0.60 in order of x, without regard to
  connectivity. A channel widened from 100 to 130 um gave the same global
  route (trial `channel130`) and was not routed in detail.
* Run `release13` took its stages through global route from a trial built
  from the same files at the same thread counts. Run `release13b` built
  them again from nothing at commit `a0995e3`: equal byte for byte up to
  the tree's repairs, and at global route equal in cells, places, nets and
  guides though not in bytes (`runs/release13.rst`). The detailed route and
  later stages were built once.
* The shift-mode recovery of `lane_rst_n3` passes by 0.272 ns of its 5.0 ns
  bound, through a reset branch that placement built with `buf_1` drivers;
  release 2.0 had 0.752 ns on `core_rst_n`.
* Sign-off's mutant draw puts no mutant on the repaired lines. Mutant 15 (a
  synchronizer flop of the configuration request without its reset) now
  survives, because the core takes a request only once alive (F22-8).
* A `SLOT_FREQn` write whose copy reaches the core during the track clear
  changes only the words cleared after it (F22-6), and no test covers it.
* The late-copy unit bench runs `pclk` at 8.33 MHz, below the stated range
  of 20 to 50 MHz, because no `pclk` in the range brings the copy past the
  core's stop window, which is the case that tells release 1.2 apart (F22-7).
  The shortest core reset at that period was tried by hand, not by a test. A
  bank reset alone counts one on every RTL, so only the core-reset half of
  EC-9 tells release 1.2 apart.
* The start-frame repair relies on S being most of a frame ahead of every
  lane when the run request rises, which the pick rule gives (F22-1).
* The spare cover is built on points every 4 um along every row, and the
  farthest cell of run `release13`'s layout is 147.51 um from a group against the
  150 um bound. Cells that a later change puts where no point stood could lie
  a little farther.
* Tie sharing is greedy (each group is the nearest pins within 40 um of its
  first pin), so 441 of the 1,784 tie cells of run `release13` drive fewer than six pins.
* The post-route repair round of `flow/eco.tcl` crashed (segmentation fault
  in the global router's callback during a resize) on the database after the
  clock fanout stage; `flow/eco_size.tcl` stands in for that last round. It
  only sizes buffers and inverters and puts a delay cell ahead of a hold
  endpoint.
* Flow steps that take their order from OpenSTA's collections were not
  examined for dependence on the session; runs `release7` and `release8`
  wrote the same databases, as runs `base5` and `release4` did, and the
  global route database differs between rebuilds in bytes that the
  detailed route does not carry.
* The locked bench's lane_reset runs accept one or two realignments a
  reset; the counter unit bench checks one.
* The counter unit benches drive `core_regs` directly for the wrap and use
  the lanes' scheduler stand-in for the lane resets, with one seed. The scan
  return check runs zero-delay with empty SRAM models and reads before the
  idle lanes would time out.
* The core_clk tree of run `release13` passes with 0.197 ns of insertion and
  0.191 ns of skew to spare at the slow corner; run `closure`'s tree of the same design missed,
  and the difference between the runs (the scan stitch, the fanout split
  ahead of hold repair, a different placement) was not taken apart.
* The post-route repair with held wires and a guard (commit `5d5e451`) stays
  held back (commit `9eae336`).
* One mutant survives that no test at the ports can catch, the pipeline 1
  clock-gate enable stuck at 1 (Faenza-OCR verification, Mutation check).
* The cell count is 52,843 logic cells (run `release13`) against the plan's 31,000, so the
  die grew from the plan's 2,010 x 1,435 um (`runs/first_placement.rst`).
* The M2.b marker of run `closure` was not traced; its layout is gone and
  runs since have not shown it.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks on the release's bench (`make bench_src` writes it under
`build/bench`), the release's bench on release 2.1's RTL, which must fail on
the `ID` alone (`tests/release21_rtl/run.sh`), the locked bench on release
1.2's RTL, which must fail on ECO 1's count and `ID` alone
(`tests/release12_rtl/run.sh`), the unit benches (the counter wrap, the
lane-reset counts and the late configuration copy among them), the repair
bench on `rtl/` and on release 2.1's RTL, where each test must fail on its
own check, the late-copy bench on release 1.2's RTL, where it must fail, the
bench with its internal RTL checks, the four-state reset check, the flow
through detailed placement with its constraint, floorplan, tie and spare
checks, and sign-off's early run on the placed database. It ends with a line
`N passed, N failed`. The patches to earlier releases' RTL are written by
`scripts/old_rtl_patches.sh` from the repository's history.

Other targets: `make bench`, `make place`, `make cts`,
`make route` (detailed route, extraction, two rounds of post-route
repair, the second ending with antenna rounds, the route fix stage, the
clock fanout stage, the last setup and hold repair and its route fix),
`make route_timing`, `make final` (GDS), `make handoff` (GDS and views),
`make early`, `make vectors` (regenerates `tests/cases` from the model),
`make unit`, and `make signoff` (`scripts/signoff.sh`: the sign-off command
on `signoff/faenza_ocr.toml` and the project's own steps; `RUN` names the
run in the generated tables and `RECORD=1` renews the configuration's rows
of `runs/signoff.csv`). `scripts/sram_hold.tcl` reports the hold slack at
every SRAM input pin on sign-off's parasitics. ECO 2's targets (`eco/eco.mk`,
`eco/signoff_all.sh`, `signoff/faenza_ocr_eco2.toml`) run at commit
`7dd882b`.

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed
off), OpenROAD and OpenROAD-flow-scripts, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `faenza_ocr.sv` is the top |
| `tb/` | top-level testbench (locked) |
| `model/` | Python reference model and the vector generator |
| `tests/` | generated bench inputs (`cases/`, locked), the release's bench patch, the repair bench, unit benches, four-state check, scan flush and return, the benches on release 1.2's and 2.1's RTL |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | test command, sign-off steps and analysis scripts |
| `eco/` | ECO 2 (release 2.1), run at commit `7dd882b`: RTL and bench patch, edit, antenna, timing and finish stages |
| `signoff/` | sign-off configurations (release 2.2, and ECO 2's at `7dd882b`), shared settings, locked limits, pending items |
| `doc/` | specification, interface, design review, unit chapters, verification, integration notes |
| `runs/` | run table, run records, layout pictures |
