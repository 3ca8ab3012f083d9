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

![routed GDS](runs/release4.png)

The picture is the GDS of run `release4` (2,286.24 x 1,632.96 um die, elastic
buffers on the west edge, track memories against the east edge, keep-out at
the northeast corner, `core_clk` on the north edge), drawn by
`scripts/gds_picture.py`. Release 1.3 has the same layout with two more
gates (`runs/eco1.rst` has their pictures).

**Release 1.3** is commit `86f38a5`, which brings the documents to run
`release5`, built at commit `8b9a7d4`. It is release 1.2 with ECO 1 (`runs/eco1.rst`): `CNT_REALIGN`
reads 0 after any order of the resets, and `ID` reads 0x4F430101. It was made
as an all-layer ECO on release 1.2's routed database by `eco/` at commit
`8b9a7d4`, two gates added into free sites and eight nets rerouted, with
nothing moved. Run `release5`, a clean clone of
`8b9a7d4` built from nothing with `RUN=release5 RECORD=1 JOBS=8 make
signoff`, gave **SIGNOFF PASS** on both configurations, release 1.2 with 28
checks and release 1.3 with 29 (`frozen` and the ECO's targets among them),
and all seven of the project's own steps passed on both. Its make was
terminated once, by a kill meant for another run, in the second that its
detailed route stage finished writing (the database was complete and equal
byte for byte to run `release4`'s), and a second `make signoff` in the same
clone went on from that stage (`runs/eco1.rst`). Run `release6`, a
second clean clone of `8b9a7d4`, ran `RUN=release6 RECORD=1 JOBS=8 make
signoff` once, uninterrupted, from nothing to the end of both sign-offs
(00:19 to 04:18), with the same result: **SIGNOFF PASS** on both
configurations, all seven own steps passing on both, and databases and
sign-off figures equal to run `release5`'s (the simulator's wall time
aside). Release 1.3 is **signed off**.

**Release 1.2** is commit `a55cbd6`, which brings the documents to run `release4`
(`runs/release4.rst`); its flow, RTL, bench and constraints are those of
commit `8567f5c`. A clean clone at `8567f5c` built the design from nothing
in one make with `RUN=release4 RECORD=1 JOBS=8 make signoff`, and it passed
sign-off with 28 checks and all seven of the project's own steps. Release
1.2 stays buildable: `make final views` builds its layout and views at any
later commit, because ECO 1 leaves `rtl/`, `tb/`, `flow/` and `constraints/`
as they are, and `git checkout a55cbd6` gives its documents as released.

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
change was accepted as review entry IF-3 before it was written.

## Targets and results

Figures are release 1.3's, from the sign-off of configuration
`faenza_ocr_eco1` in run `release5` (`runs/eco1.rst`). Release 1.2's (run `release4`, built from
nothing at commit `8567f5c`) are the same to the last digit shown except
where a row gives both. Bench, coverage, mutant and gate-level figures are
from the same sign-off runs, on the patched copy for release 1.3.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup, functional mode | 7.142 ns, 5% OCV | +0.196 ns at the slow corner (run `release2`: +0.170 ns) | sign-off `slack` |
| Hold, functional mode | no negative slack | +0.062 ns slow, +0.079 ns typical, +0.010 ns fast | sign-off `slack` |
| Scan shift | 25 MHz, both corners | setup +1.528 ns slow (sign-off's shift setup figure, set by the recovery check on `core_rst_n`); hold +0.248 ns slow, +0.120 ns typical, +0.033 ns fast | sign-off `slack` |
| Throughput | at most 18 core cycles per set | 18.00 | sign-off `bench` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | all runs pass, 48,065 cycles; gate-level runs pass on the synthesis and final netlists | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% (one survivor; Faenza-OCR verification, Mutation check); run `release` had 93.3% and 100%, before the test-mode reset | sign-off `mutants` |
| Equivalence, crossings, structure | final netlist | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | pass | sign-off `sdc`, `constrained`, `exceptions` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | pass: insertion 2.439 ns, skew 0.433 ns at the slow corner | `scripts/clock_report.py` on sign-off's parasitics |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | pass: skews 0.022 to 0.086 ns, insertion at most 1.105 ns at the slow corner | same |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | pass: worst spread 0.636 ns (lane 3 write pointer, slow), longest bit 1.004 ns | `scripts/gray_report.py`, `doc/gray_buses.rst` |
| Outline | landscape 1.4:1, 52% utilization; die area 3,730,000 to 3,877,000 um2 | 2,286.24 x 1,632.96 um, 3,733,338 um2 (the die-area goal passes); 51.58% routed, inside the project's bound of 51% to 53% | `scripts/utilization.py`, sign-off `goals` |
| Scan chains | eight chains, every bit shifts | flush passes on the final netlist (938 to 942 flops a chain) | `tests/scan/run.sh` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Power and static IR drop | 3% per rail | 112.7 mW; static IR drop 0.167% (2.00 mV) | sign-off `power`, `ir` |
| Routing, LVS, antennas | clean | pass: 0 router violations, LVS clean, antenna check passes, grid connected | sign-off `routing`, `lvs`, `antenna`, `parasitics`, `grid` |
| DRC | no marker | pass, 0 markers | sign-off `drc` |
| Electrical | Liberty and SDC limits | pass | sign-off `electrical` |
| Clock slew | 150 ps typical | pass, 109 ps | sign-off `clocks` |
| ECO 1 frozen items | ports, pins, pin order, outline, clock tree and placement unchanged from release 1.2 | 0 changes in each | sign-off `frozen` |
| ECO 1 targets | cells moved 0, added at most 2, removed 0, resized 0, nets rerouted at most 16 | 0, 2, 0, 0, 8; placed cells 71,767 (release 1.2: 71,765) | sign-off `goals` |
| Realignment count and ID | 0 after any reset order; ID 0x4F430101 | pass on the patched bench; release 1.2's RTL fails it on both (`eco/frozen_rtl_bench.sh`) | sign-off `bench`, `make check` |

## Status

Closed:

* Specification, interface description, integration notes
  (`doc/integration.rst`), Gray-bus report (`doc/gray_buses.rst`, tables
  generated by `scripts/gray_report.py`), design review table with an entry
  for each architecture change, reference model, full RTL, self-checking
  testbench with its result table of the skew and ppm run, the bench's
  internal RTL checks (`tests/rtl_probes`, among them the assertion that
  proves the window read-back multicycle path), unit benches, the four-state
  reset check, coverage and mutants in CI.
* Constraints for the functional and scan-shift modes, with every exception
  explained.
* The outline, `core_clk` on the north edge, macros, pins, grid and keep-out
  following the edges by query; the floorplan check passes.
* Synthesis, floorplan, scan insertion and stitching by placement, clock
  trees with the flow's own top level for `core_clk` and the fanout split
  ahead of hold repair, scan legs of the clock muxes delayed to the core
  tree, timing repair in both modes, global routing with no overflow,
  detailed routing, two rounds of post-route repair, route fix, a last
  setup and hold repair on the routed database (`flow/eco_size.tcl`), fill, GDS with NWell bridges
  at the SRAMs' pin edges, and the hand-off views (`make handoff`: GDS, LEF
  abstract with the keep-out on every layer, Liberty and SPEF for the slow
  and fast corners, netlist, SDC for both modes, each corner in a session of
  its own).
* Setup, functional hold and shift-mode hold at every corner.
* The core_clk tree: 2.439 ns insertion and 0.433 ns skew at the slow corner, within 2.7 and
  0.6 ns, with its insertion split into wire and cell delay in the clock
  report. Three attempts are recorded: the stock tree (run `wire_model`),
  the flow's tree top (runs `closure`, `release`, `release2`, `release3` and `release4`) and repeaters on the
  spine (`runs/tree_repeaters.rst`, reverted).
* DRC, electrical rules and clock slew.
* The project's own scripts for clock trees, Gray buses, region density,
  scan flush, the pin and outline tables and the GDS picture; all but the
  picture seen to fail on a bad input.
* The outline of 2,286.24 x 1,632.96 um, at 51.58% utilization (review
  entry IF-8).
* A build from nothing in one make at one commit: run `release4` at
  `8567f5c`, after the flow's stages were made to order database objects by
  name (`runs/release3.rst` gives the cause).
* The build repeats exactly: run `base5`, a clean clone at `b013643` (the
  flow inputs of `8567f5c`) built from nothing on this machine, wrote
  databases identical byte for byte to run `release4`'s from detailed
  placement to `6_final.odb`, and the same DEF and netlist. Its synthesized
  netlist differs only in the clone's path in source attributes, its global
  route database differs in bytes that the detailed route does not carry
  (its output is identical again), and its GDS differs only in the time
  stamps of the library and structure records. The run was stopped before
  its sign-off.
* One `make signoff` from a clean checkout at one commit that builds
  release 1.2, signs it off, applies ECO 1 and signs that off: run
  `release6` at `8b9a7d4`, SIGNOFF PASS on both configurations.
* ECO 1 and release 1.3 (`runs/eco1.rst`): the RTL and bench patch, the
  netlist edit found by query, the ECO stages, the ECO's sign-off
  configuration with its `[frozen]` table and targets, the review (design
  review, ECO 1 review) and the updated specification, interface
  description, register table and integration notes.

Open: nothing; `signoff/pending` is empty.

Known weaknesses, not targets:

* The post-route repair round of `flow/eco.tcl` crashed (segmentation fault
  in the global router's callback during a resize) on the database after the
  clock fanout stage; `flow/eco_size.tcl` stands in for that last round. It
  only sizes buffers and inverters and puts a delay cell ahead of a hold
  endpoint.
* Functional hold passes at the fast corner by 0.010 ns on run `release4`,
  on the delay cell ahead of `u_buffer1.u_macro/A_DIN[10]` (0.003 ns on run
  `release2`, 0.035 ns on run `release3`); the stage's estimate had put the
  worst hold at +0.02 ns. The stage's 0.03 ns margin on estimates buys less
  than it says on a branch to an SRAM pin.
* Flow steps that take their order from OpenSTA's collections were not
  examined for dependence on the session, although run `base5` repeated run
  `release4` exactly.
* Release 1.2 counts one realignment in `CNT_REALIGN` when the core is
  released well ahead of the register bank, as the bench's test-mode reset
  does. Release 1.3 (ECO 1) counts none; release 1.2's database and bench
  are kept as they were.
* From the review of ECO 1 (design review, ECO 1 review): the counter's wrap
  from 0xFFFF was simulated once with a probe and is not in the bench
  (EC-8); the patch's checks in the core_reset and apb_reset runs also pass
  on release 1.2's RTL (EC-9); the documents say that a lane reset gives two
  realignments where a trace showed one, and neither was changed (EC-10);
  the unit bench of the register bank still expects release 1.2's `ID`, and
  a scan shift followed by a return to functional mode was not simulated on
  the patched RTL (EC-11).
* `eco/size.tcl` times the ECO's gates and would stop, naming the larger
  drive, if one missed timing; no stage swaps the cell and routes its nets
  again, because ECO 1 needed none.
* ECO 1 changes every layer, because the block has no spare cells
  (integration notes, ECO 1 and release 1.3).
* The NWell bridges are drawn into the GDS after streaming, so the database
  and the DEF don't hold them. The floorplan could instead keep the first row
  away from an SRAM's pin edge; that needs a new placement.
* The core_clk tree passes with 0.261 ns of insertion and 0.167 ns of skew to
  spare at the slow corner on run `release4` (0.255 and 0.162 ns on run
  `release2`); run `closure`'s tree of the same design missed by 0.327 and
  0.170 ns, and the difference between the two
  runs (the scan stitch, the fanout split ahead of hold repair, a different
  placement) was not taken apart.
* The post-route repair with held wires and a guard (commit `5d5e451`) stays
  held back (commit `9eae336`).
* One mutant survives that no test at the ports can catch, the pipeline 1
  clock-gate enable stuck at 1 (Faenza-OCR verification, Mutation check).
  The test-mode reset at the start of the registers run catches the second
  one of run `release`. It shows a flop that the reset misses only from a
  start where that flop holds the other value.
* The cell count is 52,040 logic cells against the plan's 31,000, so the
  die grew from the plan's 2,010 x 1,435 um (`runs/first_placement.rst`).
* The M2.b marker of run `closure` was not traced; its layout is gone and
  runs since have not shown it.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, the same `lock`, `design` and `bench` checks on ECO 1's patched copy
(`signoff/faenza_ocr_eco1.toml`), ECO 1's bench on release 1.2's RTL, which
must fail on the count and the ID alone (`eco/frozen_rtl_bench.sh`), the unit
benches, the bench with its internal RTL checks, the four-state reset check,
the flow through detailed placement with its constraint and floorplan checks,
and sign-off's early run on the placed database. It ends with a line
`N passed, N failed`.

Other targets: `make bench`, `make place`, `make cts`,
`make route` (detailed route, extraction, two rounds of post-route
repair, the second ending with antenna rounds, the route fix stage, the
clock fanout stage, the last setup and hold repair and its route fix),
`make route_timing`, `make final` (GDS, with the NWell bridges), `make handoff` (GDS and views), `make early`,
`make vectors` (regenerates `tests/cases` from the model), `make unit`,
`make eco_src` (ECO 1's patched copy under `build/eco`), `make eco_synth`
(its synthesis with the frozen settings), `make eco` and `make eco_handoff`
(the ECO on `build/flow/6_final.odb`, then its GDS and views in
`build/eco/flow`), and `make signoff` (`scripts/signoff_all.sh`: release
1.2's sign-off and own scripts while ECO 1 is built, then release 1.3's;
`scripts/signoff.sh` signs off one configuration and takes `CONFIG`, `FLOW`,
`OUT`, `OWN`, `DESIGN_JSON` and `TABLES`, `RUN` for the run's name in the
generated tables and `RECORD=1` to renew the configuration's rows of
`runs/signoff.csv`). `make handoff` builds the views of both releases.

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed
off), OpenROAD and OpenROAD-flow-scripts, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `faenza_ocr.sv` is the top |
| `tb/` | top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/` | generated bench inputs (`cases/`), unit benches, four-state check |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | test command and analysis scripts |
| `signoff/` | sign-off configurations of release 1.2 and ECO 1, their shared part, locked limits, pending items |
| `eco/` | ECO 1: the RTL and bench patch, the netlist edit, its stages and make rules |
| `doc/` | specification, interface, design review, unit chapters, verification |
| `runs/` | run table, run records, layout pictures |
