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

![routed GDS](runs/release.png)

The picture is the GDS of run `release` (2,307.36 x 1,648.08 um die, elastic
buffers on the west edge, track memories against the east edge, keep-out at
the northeast corner, `core_clk` on the north edge), drawn by
`scripts/gds_picture.py`.

**Release 1.0** is commit `9f63aa0`. Its figures come from run
`release` (`runs/release.rst`): a clean clone built the layout with
`RUN=release RECORD=1 JOBS=12 make signoff`, whose flow is that of commit
`a7a09d7` (the later commits change only the pending list, the records and
the documents), and a second clean clone at commit `9f63aa0`, with the same
build folder, ran `RUN=release RECORD=1 JOBS=8 make signoff` again once the
pending list had been brought to the run; its built files were touched in
build order, contents unchanged, so make found every stage up to date and
ran the sign-off alone. The first clone's stages were built as the flow
changed during the run, each with the flow files that `a7a09d7` holds
(`runs/release.rst`); a rebuild from nothing at one commit was not made.
The design is **signed off**: `SIGNOFF PASS`, 28 checks passing. Of the project's own seven sign-off steps six pass; the utilization script fails (50.56% against its bound of 51% to 53%), which is the one open item (see Status).

**RTL freeze.** The RTL is frozen at commit `a385076` (the pipelines register
their own loop gains). Later RTL changes need a reason from a report, a review
finding or a failing test. Commit `1424772` changed the carrier pipeline after
the freeze (the ka shift moved into stage 6, kp and ki registered once more).
Its reason is the sign-off report of run `wire_model`, where the amplitude
update missed setup at the slow corner by 0.342 ns in pipeline 1, and the
change was accepted as review entry IF-3 before it was written.

## Targets and results

Figures are from run `release` at commit `9f63aa0` (sign-off) on the layout
built at commit `a7a09d7`; bench, coverage, mutant and gate-level figures are
from the same sign-off run.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup, functional mode | 7.142 ns, 5% OCV | +0.135 ns at the slow corner (was -0.080 ns on run `closure`) | sign-off `slack` |
| Hold, functional mode | no negative slack | +0.082 ns slow, +0.073 ns typical, +0.034 ns fast (was -0.134 ns slow on run `closure`) | sign-off `slack` |
| Scan shift | 25 MHz, both corners | setup +0.782 ns slow; hold +0.191 ns slow, +0.096 ns typical, +0.027 ns fast (was -0.021 ns fast on run `closure`) | sign-off `slack` |
| Throughput | at most 18 core cycles per set | 18.00 | sign-off `bench` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | all runs pass, 48,065 cycles; gate-level runs pass | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% (one survivor; Faenza-OCR verification, Mutation check); run `release` had 93.3% and 100%, before the test-mode reset | sign-off `mutants` at commit `bf8fff3` |
| Equivalence, crossings, structure | final netlist | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | pass | sign-off `sdc`, `constrained`, `exceptions` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | pass: insertion 2.493 ns, skew 0.454 ns at the slow corner (was 3.027 and 0.770 ns on run `closure`) | `scripts/clock_report.py` on sign-off's parasitics |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | pass: skews 0.030 to 0.109 ns, insertion at most 1.105 ns at the slow corner | same |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | pass: worst spread 0.659 ns (lane 0 write pointer, slow), longest bit 1.020 ns | `scripts/gray_report.py`, `doc/gray_buses.rst` |
| Outline | landscape 1.4:1, 52% utilization; die area 3,730,000 to 3,877,000 um2 | 2,307.36 x 1,648.08 um, 3,802,714 um2 (the die-area goal passes); 50.56% routed, under the project's bound of 51% to 53% (**miss**) | `scripts/utilization.py`, sign-off `goals` |
| Scan chains | eight chains, every bit shifts | flush passes on the final netlist (938 to 942 flops a chain) | `tests/scan/run.sh` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Power and static IR drop | 3% per rail | 112.6 mW; static IR drop 0.162% (1.94 mV) | sign-off `power`, `ir` |
| Routing, LVS, antennas | clean | pass: 0 router violations, LVS clean, antenna check passes, grid connected | sign-off `routing`, `lvs`, `antenna`, `parasitics`, `grid` |
| DRC | no marker | pass, 0 markers (run `closure` had 2) | sign-off `drc` |
| Electrical | Liberty and SDC limits | pass (run `closure` had 3 slew and 12 capacitance pins) | sign-off `electrical` |
| Clock slew | 150 ps typical | pass | sign-off `clocks` |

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
  setup repair by sizing (`flow/eco_size.tcl`), fill, GDS with NWell bridges
  at the SRAMs' pin edges, and the hand-off views (`make handoff`: GDS, LEF
  abstract with the keep-out on every layer, Liberty and SPEF for the slow
  and fast corners, netlist, SDC for both modes, each corner in a session of
  its own).
* Setup, functional hold and shift-mode hold at every corner.
* The core_clk tree: 2.493 ns insertion and 0.454 ns skew at the slow corner, within 2.7 and
  0.6 ns, with its insertion split into wire and cell delay in the clock
  report. Three attempts are recorded: the stock tree (run `wire_model`),
  the flow's tree top (runs `closure` and `release`) and repeaters on the
  spine (`runs/tree_repeaters.rst`, reverted).
* DRC, electrical rules and clock slew.
* The project's own scripts for clock trees, Gray buses, region density,
  scan flush, the pin and outline tables and the GDS picture; all but the
  picture seen to fail on a bad input.

Open (under its row in `signoff/pending`):

* Utilization 50.56% against the project's bound of 51% to 53%. The outline
  was sized for 52% on run `wire_model`'s routed area, and the
  placement-ordered scan stitch and the fewer repair cells took the area
  down. 51% needs a die of about 3,770,000 um2, inside the specification's
  die-area goal of 3,730,000 to 3,877,000 um2, while 52% would need
  3,713,000 um2, below it. The next outline is about 2,297 x 1,641 um, which
  is a full run from the floorplan.

Known weaknesses, not targets:

* The post-route repair round of `flow/eco.tcl` crashed (segmentation fault
  in the global router's callback during a resize) on the database after the
  clock fanout stage; `flow/eco_size.tcl` stands in for that last round and
  only sizes buffers and inverters.
* The NWell bridges are drawn into the GDS after streaming, so the database
  and the DEF don't hold them. The floorplan could instead keep the first row
  away from an SRAM's pin edge; that needs a new placement.
* The core_clk tree passes with 0.207 ns of insertion and 0.146 ns of skew to
  spare at the slow corner on this run only; run `closure`'s tree of the same
  design missed by 0.327 and 0.170 ns, and the difference between the two
  runs (the scan stitch, the fanout split ahead of hold repair, a different
  placement) was not taken apart.
* The post-route repair with held wires and a guard (commit `5d5e451`) stays
  held back (commit `9eae336`).
* One mutant survives that no test at the ports can catch, the pipeline 1
  clock-gate enable stuck at 1 (Faenza-OCR verification, Mutation check).
  The test-mode reset at the start of the registers run catches the second
  one of run `release`.
* The cell count is 52,040 logic cells against the plan's 31,000, so the
  die grew from the plan's 2,010 x 1,435 um (`runs/first_placement.rst`).
* The M2.b marker of run `closure` was not traced; its layout is gone and
  runs since have not shown it.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, the unit benches, the bench with its internal RTL checks, the four-state reset check, the flow through
detailed placement with its constraint and floorplan checks, and sign-off's
early run on the placed database. It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make place`, `make cts`,
`make route` (detailed route, extraction, two rounds of post-route
repair, the second ending with antenna rounds, the route fix stage, the
clock fanout stage, the last setup repair by sizing and its route fix),
`make route_timing`, `make final` (GDS, with the NWell bridges), `make handoff` (GDS and views), `make early`,
`make vectors` (regenerates `tests/cases` from the model), `make unit`, and
`make signoff` (the sign-off command and the project's own scripts on the
routed design; `scripts/signoff.sh` takes `FLOW` for another build folder,
`OUT` for the run's folder, `RUN` for the run's name in the generated
tables and `RECORD=1` to renew `runs/signoff.csv`).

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, unit chapters, verification |
| `runs/` | run table, run records, layout pictures |
