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

![routed GDS](runs/closure.png)

The picture is the GDS of run `closure` (2,307.36 x 1,648.08 um die, elastic
buffers on the west edge, track memories against the east edge, keep-out at
the northeast corner, `core_clk` on the north edge), drawn by
`scripts/gds_picture.py`.

**RTL freeze.** The RTL is frozen at commit `a385076` (the pipelines register
their own loop gains). Later RTL changes need a reason from a report, a review
finding or a failing test. Commit `1424772` changed the carrier pipeline after
the freeze (the ka shift moved into stage 6, kp and ki registered once more).
Its reason is the sign-off report of run `wire_model`, where the amplitude
update missed setup at the slow corner by 0.342 ns in pipeline 1, and the
change was accepted as review entry IF-3 before it was written.

**Release.** Release 1.0 is not cut yet. The design is not signed off, and
three of its misses (hold, the DRC markers, the core_clk tree) have had fewer
than three recorded attempts.

## Targets and results

Figures are from run `closure` (`runs/closure.rst`). A clean clone of the
repository built it with `make place`, `make route` and
`RUN=closure RECORD=1 JOBS=12 make signoff`; its flow code for the stages
from the second post-route repair round on is that of commit `bb0668a`,
which also holds every stage before them unchanged. The first repair round
ran with `flow/eco.tcl` as it stood before commit `2dc73ef`, which added one
re-read of the parasitics after the clock changes (the second round had
stopped without it), and the second round's repair session ran on the run's
inputs in a scratch folder with the same script and thread count. A rebuild
from a clean checkout at `bb0668a` was not made. Bench, coverage, mutant and
gate-level figures are from the same sign-off run. The design is **not
signed off**: SIGNOFF FAIL, 24 checks passing; failed: drc (2 markers, no
pending row yet), slack (hold rows not yet listed, and the old setup and
shift rows' figures), clocks (the clock slew row no longer failed); open:
electrical. `signoff/pending` was brought to this run's figures afterwards,
and a partial sign-off run of slack, clocks and electrical on the same layout
read them against it (see Status).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup, functional mode | 7.142 ns, 5% OCV | -0.080 ns slow on 1 endpoint (`u_carrier_select.u_detector.difference[17]`); was -0.912 ns on 72 (**miss**) | sign-off `slack` |
| Hold, functional mode | no negative slack | -0.134 ns slow, -0.041 ns typical, -0.064 ns fast, on 13, 2 and 16 endpoints into EB2's write port (**miss**) | sign-off `slack` |
| Scan shift | 25 MHz, both corners | setup passes (+0.695 ns slow); hold passes at slow and typical, -0.021 ns fast on 4 lane 0 Gray bits (**miss**; was -1.031 ns slow on 38) | sign-off `slack` |
| Throughput | at most 18 core cycles per set | 18.00 | sign-off `bench` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | all runs pass, 48,065 cycles; gate-level runs pass | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% (two survivors, `doc/verification.rst`) | sign-off `mutants` |
| Equivalence, crossings, structure | final netlist | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | pass | sign-off `sdc`, `constrained`, `exceptions` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | insertion 3.027 ns, skew 0.770 ns at the slow corner (**miss**; was 2.796 and 0.617 ns) | `scripts/clock_report.py` on sign-off's parasitics |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | pass: skews 0.054 to 0.182 ns, insertion at most 1.282 ns at the slow corner | same |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | pass: worst spread 0.643 ns (lane 1 write pointer, slow), longest bit 1.026 ns | `scripts/gray_report.py`, `doc/gray_buses.rst` |
| Outline | landscape 1.4:1, 52% utilization; die area 3,730,000 to 3,877,000 um2 | 2,307.36 x 1,648.08 um, 3,802,714 um2, 51.41% routed | `scripts/utilization.py`, sign-off `goals` |
| Scan chains | eight chains, every bit shifts | flush passes on the final netlist | `tests/scan/run.sh` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Power and static IR drop | 3% per rail | 122.5 mW; static IR drop 0.196% (2.36 mV) | sign-off `power`, `ir` |
| Routing, LVS, antennas | clean | pass: 0 router violations, LVS clean, antenna check passes, grid connected | sign-off `routing`, `lvs`, `antenna`, `parasitics`, `grid` |
| DRC | no marker | 2 markers: Metal2 notch (M2.b) at (963.84, 1304.77), PWell width (NW.b1) at (1735.20, 1215.99) (**miss**) | sign-off `drc` |
| Electrical | Liberty and SDC limits | 3 slew pins (worst 2.532 ns) and 12 capacitance pins (worst 395.9 fF) over at the slow corner (**miss**; was 19 and 19) | sign-off `electrical` |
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
* The outline for 52% utilization (51.41% routed, die area within the
  specification's goal), `core_clk` on the north edge, macros, pins, grid and
  keep-out following the edges by query; the floorplan check passes.
* Synthesis, floorplan, scan insertion and stitching, clock trees with the
  flow's own top level for `core_clk`, scan legs of the clock muxes delayed
  to the core tree, timing repair in both modes, global routing with no
  overflow, detailed routing, two rounds of post-route repair, route fix,
  clock fanout split, fill, GDS and the hand-off views (`make handoff`: GDS,
  LEF abstract with the keep-out on every layer, Liberty and SPEF for the
  slow and fast corners, netlist, SDC for both modes, each corner in a
  session of its own).
* Shift-mode hold: from -1.031 ns on 38 Gray bits to -0.021 ns on 4 at the
  fast corner only, and every Gray bus passes.
* Clock slew passes; electrical misses fell from 19 and 19 pins to 3 and 12.
* Setup: from -0.912 ns on 72 endpoints to -0.080 ns on one.
* The project's own scripts for clock trees, Gray buses, utilization, region
  density, scan flush, the pin and outline tables and the GDS picture; all
  but the picture seen to fail on a bad input.
* The strict antenna script, a home-made check with a rewritten copy of the
  kit's deck, is removed; sign-off's antenna check passes.

Open (each under its row in `signoff/pending`, with its figure):

* Setup -0.080 ns on one endpoint at the slow corner. The first post-route
  round lost ground on a scan hop across the die (`runs/closure.rst`).
* Functional hold -0.134 ns slow, -0.041 ns typical, -0.064 ns fast, into
  EB2's write port, and shift-mode hold -0.021 ns fast on four lane 0 Gray
  bits. Both follow the clock fanout stage, which split the lane 0 and lane 2
  roots after the last hold repair. A hold ECO after that stage is the next
  step.
* The core_clk tree: insertion 3.027 ns and skew 0.770 ns at the slow
  corner. The flow's own tree top read 2.604 and 0.393 ns on placement
  estimates, but its long tap wires came out longer once routed. Two
  attempts are recorded (the stock tree of run `wire_model` and this one).
* Two DRC markers (M2.b, NW.b1), not yet traced.
* Electrical: 3 slew and 12 capacitance pins.
* The placement-ordered scan stitch (commit `5144cd6`) landed after this
  run's placement and was held back (commit `bb0668a`), so the release
  commit rebuilds this layout; it goes into the next full run.
* Post-route repair: a round that holds every unchanged wire and a guard
  that refuses a round which leaves timing worse were written (commit
  `5d5e451`) and held back (commit `9eae336`). On run `wire_model`'s
  detailed route every such round still came out worse than its input
  (-0.398 to -0.755 ns), because the nets it changes route 1.2 to 1.56 times
  longer than the estimates that it judges them by, so the guard refused it
  and `make` would stop there. Rerouting changed nets along their old wires
  is the next step.
* Two mutants survive that no test at the ports can catch
  (`doc/verification.rst`).
* The cell count is 52,040 logic cells against the plan's 31,000, so the
  die grew from the plan's 2,010 x 1,435 um (`runs/first_placement.rst`).

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, the unit benches, the bench with its internal RTL checks, the four-state reset check, the flow through
detailed placement with its constraint and floorplan checks, and sign-off's
early run on the placed database. It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make place`, `make cts`,
`make route` (detailed route, extraction, two rounds of post-route
repair, the second ending with antenna rounds, the route fix stage and the
clock fanout stage), `make route_timing`,
`make final` (GDS), `make handoff` (GDS and views), `make early`,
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
