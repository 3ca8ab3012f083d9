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

![routed GDS](runs/eco2.png)

The picture is release 2.1's GDS from run `release9` (2,286.24 x 1,632.96 um
die, elastic buffers on the west edge, track memories against the east edge,
keep-out at the northeast corner, `core_clk` on the north edge), drawn by
`scripts/gds_picture.py`. `runs/eco2.rst` shows the wires that ECO 2 changed,
and `runs/release8.rst` the spare groups and the SRAM pin edge where a row
was removed.

**Release 2.1** is ECO 2, a metal-only change of release 2.0: it adds
`IRQ_STATUS[4]` `core_reset` with `IRQ_ENABLE[4]` (reset 0) and reads `ID`
0x4F430102 (`runs/eco2.rst`). Its RTL and bench change is `eco/eco2.patch`,
which `make` applies to a copy of `rtl/` and `tb/`; `eco/edit.py` rewires 13
spare cells of release 2.0's routed database, and only Metal1 to Metal5 and
Via1 to Via4 differ from release 2.0's GDS. Run `release9` gave **SIGNOFF
PASS** on `signoff/faenza_ocr.toml` (release 2.0) and on
`signoff/faenza_ocr_eco2.toml` (release 2.1) at commit `3296bb3`, with the
lock passing, `frozen` passing with no cell added, removed, moved or resized
(75 nets rerouted, goal 78), `equiv` passing, and the project's own steps
passing on both (eight for release 2.0 and ten for release 2.1, which adds the pin tables compared with release 2.0's and the mask XOR). Release 2.1 is **signed off**. The run was a
clone laid at `92a2645`, whose `make signoff` built release 2.0 from nothing;
it was stopped once the layout and views were written, moved to `3296bb3`
(no change there reaches the release's flow) and ran `make signoff` there,
which reused those stages and did the rest. It is therefore not one make
from an empty folder at one commit. Release 2.0's rebuilt databases equal
run `release8`'s byte for byte, so the corrected comment in
`flow/global_route.tcl` changed nothing.

**Release 2.0** is a new layout of release 1.3's RTL with spare cells,
shared tie cells and the SRAM NWell spacing held by the floorplan, at the
same outline and pins (`runs/release8.rst`). Its function and `ID`
(0x4F430101) are release 1.3's. It was built at commit `5369ff0` by run
`release8`, a clean clone that ran `RUN=release8 RECORD=1 JOBS=8 make
signoff` once from nothing: **SIGNOFF PASS** with 29 checks, the lock and
its bench among them, and all nine steps of `scripts/signoff.sh` (the
sign-off command and eight own steps) passing.
Release 2.0 is **signed off**. The figures below are release 2.0's from that
run; release 2.1's figures equal them except where `runs/eco2.rst` says. Run `release7`, a clean clone at `977fe26`, stopped in the first
post-route repair round on an SRAM clock feed move (EST-0104), which commit
`5369ff0` fixes; resumed from that stage at `5369ff0`, it gave SIGNOFF PASS
and all nine steps with the same databases as run `release8`.

**Release 1.3** is commit `86f38a5`, built at commit `8b9a7d4` by runs
`release5` and `release6` (`runs/eco1.rst`), each a clean clone that ran
`make signoff` and gave **SIGNOFF PASS** on release 1.2 and on release 1.3.
It is release 1.2 with ECO 1: `CNT_REALIGN` reads 0 after any order of the
resets, and `ID` reads 0x4F430101. ECO 1 was an all-layer ECO on release
1.2's routed database, two gates added into free sites. **Release 1.2** is
commit `a55cbd6` (run `release4`, built at `8567f5c`). Both stay buildable at
commit `8b9a7d4`: there `make signoff` builds release 1.2 from nothing, signs
it off, applies ECO 1 by `eco/` and signs release 1.3 off
(`signoff/faenza_ocr_eco1.toml`); `make final views` builds release 1.2's
layout and views, and `make eco_handoff` release 1.3's.

Earlier releases: release 1.1 (commit `16faca0`, run `release2`,
`runs/release2.rst`) was built in two parts, its stages to `5_6` at
`3b93bb8` and the rest at `0d700ef`. Run `release3` (`runs/release3.rst`)
built those inputs from nothing at `b42f13c` and also passed sign-off, but
did not repeat run `release2`'s layout: the clock tree stage had named two
of its buffers in the order of their database handles, which change between
sessions, and the detailed route then took another course. Commit `8567f5c`
orders such lists by name in every stage. Release 1.0 (commit `9f63aa0`,
run `release`, `runs/release.rst`) missed the project's utilization bound
at 50.56%.

**RTL freeze.** The RTL is frozen at commit `a385076` (the pipelines register
their own loop gains). Later RTL changes need a reason from a report, a review
finding or a failing test. Commit `1424772` changed the carrier pipeline after
the freeze (the ka shift moved into stage 6, kp and ki registered once more).
Its reason is the sign-off report of run `wire_model`, where the amplitude
update missed setup at the slow corner by 0.342 ns in pipeline 1, and the
change was accepted as review entry IF-3 before it was written. ECO 1's RTL
change (review entries EC-1 to EC-11) is in `rtl/` since release 2.0.

## Targets and results

Figures are release 2.0's, from the sign-off of run `release8` at commit
`5369ff0`; release 1.3's (run `release5`) stand in `runs/release8.rst` beside
them.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup, functional mode | 7.142 ns, 5% OCV | +0.130 ns at the slow corner (release 1.3: +0.196 ns) | sign-off `slack` |
| Hold, functional mode | no negative slack | +0.133 ns slow, +0.121 ns typical, +0.051 ns fast | sign-off `slack` |
| Hold at the SRAM inputs | no negative slack, with a margin | +0.056 ns fast (release 1.3: +0.010 ns) | `scripts/sram_hold.tcl` on sign-off's parasitics |
| Scan shift | 25 MHz, both corners | setup +0.752 ns slow against the reset ports' 5.0 ns `set_max_delay` (recovery of a `u_deskew_reader` flop from `core_rst_n`; release 1.3: +1.528 ns), +15.198 ns on paths timed against the 40 ns period; hold +0.214 ns slow, +0.109 ns typical, +0.032 ns fast | sign-off `slack` |
| Throughput | at most 18 core cycles per set | 18.00 | sign-off `bench` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | all runs pass, 48,065 cycles; gate-level runs pass on the synthesis and final netlists | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% (one survivor; Faenza-OCR verification, Mutation check) | sign-off `mutants` |
| Equivalence, crossings, structure | final netlist | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | pass | sign-off `sdc`, `constrained`, `exceptions` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | pass: insertion 2.433 ns, skew 0.349 ns at the slow corner | `scripts/clock_report.py` on sign-off's parasitics |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | pass: skews 0.042 to 0.098 ns, insertion at most 1.014 ns at the slow corner | same |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | pass: worst spread 0.651 ns (lane 0 write pointer, slow), longest bit 1.017 ns | `scripts/gray_report.py`, `doc/gray_buses.rst` |
| Outline and pins | landscape 1.4:1, 52% utilization; die area 3,730,000 to 3,877,000 um2; release 1.3's pins | 2,286.24 x 1,632.96 um, 3,733,338 um2 (the die-area goal passes); 51.56% routed, inside the project's bound of 51% to 53%; pin, outline and strap tables equal to release 1.3's | `scripts/utilization.py`, `scripts/pin_table.py`, sign-off `goals` |
| Tie cells | at most 2,000, eight loads a tie | 1,784 (7,160 in release 1.3), largest fanout 8, farthest load 57.81 um from its tie (bound 70 um) | `scripts/tie_report.py` |
| Spare cells | groups within 150 um of every standard cell, about 3% of the standard-cell area | 116 groups of 18 cells, 32,202 um2 (2.87%), farthest cell 146.97 um | `scripts/spare_report.py` |
| Scan chains | eight chains, every bit shifts, functional mode after a shift | flush passes on the final netlist (938 to 942 flops a chain); the return reads `ID` 0x4F430101 and every counter 0 | `tests/scan/run.sh` with `SCAN_RETURN=1` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Power and static IR drop | 3% per rail | 111.3 mW; static IR drop 0.195% (2.34 mV) | sign-off `power`, `ir` |
| Routing, LVS, antennas | clean | pass: 0 router violations, LVS clean, antenna check passes, grid connected | sign-off `routing`, `lvs`, `antenna`, `parasitics`, `grid` |
| DRC | no marker | pass, 0 markers, with no NWell bridge drawn after streaming | sign-off `drc` |
| Electrical | Liberty and SDC limits | pass | sign-off `electrical` |
| Clock slew | 150 ps typical | pass, 125 ps | sign-off `clocks` |

Release 2.1's own targets, from the same run's sign-off of
`signoff/faenza_ocr_eco2.toml` and its own steps:

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Metal-only change | no cell added, removed, moved or resized; base layers and the layers above Metal5 unchanged; nets rerouted at most twice the plan's 39 | 0, 0, 0, 0; unchanged; 75 nets | sign-off `frozen`, `goals` |
| Function | `IRQ_STATUS[4]`, `IRQ_ENABLE[4]`, `ID` 0x4F430102 | `equiv` and `rtl` pass against the patched RTL; bench, gate-level runs, coverage (99.7% lines, 99.0% branches) and mutants (96.7%, 100% in control) pass on it | sign-off `equiv`, `rtl`, `bench`, `gatesim`, `coverage`, `mutants` |
| Rewired cells' timing | post-route margins, setup 0.02 ns, hold 0.05 ns, both modes and corners | worst hold +0.150 ns (shift, fast), worst setup +3.908 ns (func, slow) | `eco/timing.tcl` |
| Whole block timing | as release 2.0 | setup +0.130 ns slow; hold +0.133 / +0.122 / +0.052 ns func, +0.215 / +0.109 / +0.033 ns shift (slow / typ / fast); 111.34 mW; 0 DRC markers | sign-off `slack` |
| Masks | no front-end layer changed | Metal1 to Metal5 and Via1 to Via4 differ, no other layer; 208,796 placed cells equal | `scripts/gds_xor.py` |
| Pins, chains, spares, ties | release 2.0's pins and chains; spare and tie bounds | pin, outline and supply tables equal to release 2.0's; chain order equal, 2 clocked flops on no chain; 13 spares used, every cell within 146.97 um of a group; 1,784 ties | own steps |

## Status

Closed:

* Release 2.1, ECO 2 (`runs/eco2.rst`): the specification and interface
  description state `IRQ_STATUS[4]`, `IRQ_ENABLE[4]`, `ID` 0x4F430102 and the
  corner cases; `eco/eco2.patch` changes a copy of `rtl/` and `tb/` (the
  registers run goes on to the new checks, since the bench may hold twelve
  runs; no check is removed); the patched bench fails on release 2.0's RTL
  on the ID and bit 4 alone (`eco/release20_rtl_bench.sh`); the metal-only
  edit by query from 13 spare cells of two groups, the changed nets routed
  again, the antenna stage with layer jumpers only, the timing of the
  rewired cells in both modes, GDS and views (`make eco_handoff`); its
  sign-off configuration with base layers and the layers above Metal5
  frozen; the mask list by a layer-by-layer XOR (`scripts/gds_xor.py`);
  review entries E2-1 to E2-10; EC-9 closed by the late-copy unit bench.
* The shift-mode setup figure is stated against the reset ports' 5.0 ns
  bound (`runs/release8.rst`), and the comment on SRAM antenna data in
  `flow/global_route.tcl` is corrected (R2-10).
* Release 2.0 (`runs/release8.rst`): ECO 1's patch in `rtl/` and `tb/`, the
  locked bench copied in and `signoff lock` passing; spare groups placed and
  fixed before global placement, tie cells shared after scan stitching, the
  row over `u_track2`'s pin edge removed so that the GDS is streamed as the
  database holds it (`flow/nwell_bridge.py` is gone), the SRAM hold margin
  in the flow, the tie and spare reports in the flow check and in `make
  signoff`, and one `make signoff` from a clean checkout at one commit with
  SIGNOFF PASS and all nine steps of the sign-off script (run `release8`).
* The release 2.0 review (design review, R2-1 to R2-11) and ECO 1's review
  items EC-8, EC-10 and EC-11, each with a test or a corrected document.
* Specification, interface description, integration notes
  (`doc/integration.rst`, with the spare table and the metal-only ECO
  procedure), Gray-bus report (`doc/gray_buses.rst`, tables generated by
  `scripts/gray_report.py`), design review table, reference model, full RTL,
  self-checking testbench, the bench's internal RTL checks
  (`tests/rtl_probes`), unit benches, the four-state reset check, coverage
  and mutants in CI.
* Constraints for the functional and scan-shift modes, with every exception
  explained.
* The outline, `core_clk` on the north edge, macros, pins, grid and keep-out
  following the edges by query; the floorplan check passes.
* Synthesis, floorplan, scan insertion and stitching by placement, clock
  trees with the flow's own top level for `core_clk` and the fanout split
  ahead of hold repair, scan legs of the clock muxes delayed to the core
  tree, timing repair in both modes, global routing with no overflow,
  detailed routing, two rounds of post-route repair, route fix, a last
  setup and hold repair on the routed database (`flow/eco_size.tcl`), fill,
  GDS, and the hand-off views (`make handoff`: GDS, LEF abstract with the
  keep-out on every layer, Liberty and SPEF for the slow and fast corners,
  netlist, SDC for both modes, each corner in a session of its own).
* Setup, functional hold and shift-mode hold at every corner; DRC,
  electrical rules and clock slew.
* The project's own scripts for clock trees, Gray buses, region density,
  scan flush and return, ties, spares, the pin and outline tables and the GDS
  picture; all but the picture seen to fail on a bad input.
* Releases 1.2 and 1.3 stay buildable and signed off at commit `8b9a7d4`.

Open: nothing; `signoff/pending` is empty.

Known weaknesses, not targets:

* Run `release8` is the only build of release 2.0 from nothing at one
  commit. Run `release7` stopped at the first post-route repair and was
  resumed at the next commit; its databases from there on equal run
  `release8`'s. Run `release9` built release 2.0 at `92a2645` and signed
  off both releases at `3296bb3` in a second make in the same clone; no
  make has built release 2.1 from an empty folder at one commit.
* Release 2.1: sign-off's mutant draw puts no mutant on the new RTL lines;
  13 hand mutants of them were each caught by the registers run but are not
  part of `make check`. The bench times `irq` from `core_rst_n` at a fixed
  `pclk` phase, and bit 4 is not checked across a scan shift. The two new
  flops are on no scan chain. Groups 057 and 058 are partly used, and the
  groups with no used cell reach the bank's area only within 249.69 um.
  Three tapped nets now carry eight loads.
* The late-copy unit bench runs `pclk` at 8.33 MHz, the bottom of the range
  that the specification now states; the shortest core reset at that period
  was tried by hand, not by a test. A bank reset alone counts one on every
  RTL, so only the core-reset half of EC-9 tells release 1.2 apart.
* The spare cover is built on points every 4 um along every row, and the
  farthest cell of the final layout is 146.97 um from a group against the
  150 um bound. Cells that a later change puts where no point stood could lie
  a little farther.
* Tie sharing is greedy (each group is the nearest pins within 40 um of its
  first pin), so 438 of the 1,784 tie cells drive fewer than six pins.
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
* The core_clk tree passes with 0.267 ns of insertion and 0.251 ns of skew to
  spare at the slow corner; run `closure`'s tree of the same design missed,
  and the difference between the runs (the scan stitch, the fanout split
  ahead of hold repair, a different placement) was not taken apart.
* The post-route repair with held wires and a guard (commit `5d5e451`) stays
  held back (commit `9eae336`).
* One mutant survives that no test at the ports can catch, the pipeline 1
  clock-gate enable stuck at 1 (Faenza-OCR verification, Mutation check).
* The cell count is 52,813 logic cells against the plan's 31,000, so the
  die grew from the plan's 2,010 x 1,435 um (`runs/first_placement.rst`).
* The M2.b marker of run `closure` was not traced; its layout is gone and
  runs since have not shown it.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, the bench on release 1.2's RTL, which must fail on ECO 1's count and
ID alone (`tests/release12_rtl/run.sh`), the unit benches (the counter wrap,
the lane-reset counts and the late configuration copy among them), ECO 2's
patched bench on the patched RTL and on release 2.0's RTL, where it must fail
on the ID and bit 4 alone, the late-copy bench on release 2.1's RTL and on
release 1.2's, where it must fail, the bench with its internal RTL
checks, the four-state reset check, the flow through detailed placement with
its constraint, floorplan, tie and spare checks, and sign-off's early run on
the placed database. It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make place`, `make cts`,
`make route` (detailed route, extraction, two rounds of post-route
repair, the second ending with antenna rounds, the route fix stage, the
clock fanout stage, the last setup and hold repair and its route fix),
`make route_timing`, `make final` (GDS), `make handoff` (GDS and views),
`make early`, `make vectors` (regenerates `tests/cases` from the model),
`make unit`, `make eco_src`, `make eco_synth`, `make eco` and `make
eco_handoff` (release 2.1's patched copy, synthesis, metal-only stages, GDS
and views under `build/eco`), and `make signoff` (`scripts/signoff_all.sh`:
for release 2.0 and then for release 2.1, `scripts/signoff.sh` runs the
sign-off command on its configuration and the project's own steps, nine for
release 2.0 and eleven for release 2.1 with the sign-off command counted,
release 2.1 adding the pin tables compared with release 2.0's and the mask
XOR; `RUN` names the run in the generated
tables and `RECORD=1` renews the configurations' rows of
`runs/signoff.csv`). `make handoff` writes release 2.0's views in
`build/flow` and release 2.1's in `build/eco/flow`. `scripts/sram_hold.tcl` reports the hold slack
at every SRAM input pin on sign-off's parasitics.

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
| `tests/` | generated bench inputs (`cases/`, locked), unit benches, four-state check, scan flush and return, release 1.2's RTL check |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | test command, sign-off steps and analysis scripts |
| `eco/` | ECO 2 (release 2.1): RTL and bench patch, edit, antenna, timing and finish stages, the bad-input bench |
| `signoff/` | sign-off configuration, its shared settings, locked limits, pending items |
| `doc/` | specification, interface, design review, unit chapters, verification, integration notes |
| `runs/` | run table, run records, layout pictures |
