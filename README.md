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

![placed layout](runs/place_track_east.png)

The picture is the detailed placement of run `fp_track_east` (2,255 x 1,610 um
die, elastic buffers on the west edge, track memories against the east edge,
keep-out at the northeast corner).

## Targets and results

Figures are from commit `a385076` (bench, coverage, mutants and run
`route_gains`) and commit `b778374` (runs `fp_track_east` and
`route_track_east`, whose RTL predates the loop-gain register), each at the
run named in its row. The design is **not signed off**. It has been placed,
given its clock trees and routed globally with no overflow; detailed routing
was still converging (25 router markers in its eighth iteration, run
`route_track_east`) when these figures were taken, and the sign-off items
that need a routed database and a GDS have not run. Figures marked
*estimate* rest on placement or global-route parasitics, not extraction.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup and hold, functional mode | 7.142 ns, slow and fast corners, 5% OCV | after the tree: setup +0.050 ns slow, +2.24 ns fast; hold +0.057 ns slow, +0.040 ns fast (estimate) | `route_gains`, stage 4_4 |
| Same, on global-route parasitics | | setup -1.04 ns, TNS -34.7 ns, hold -0.07 ns before the loop-gain register (estimate, **miss**) | `route_track_east`, stage 5_1 |
| Scan shift | 25 MHz, both corners | setup +1.22 ns slow; hold +0.178 ns slow, +0.040 ns fast (estimate) | `route_track_east`, stage 4_4 |
| Placed timing before the tree | within 5% of the period | WNS -0.17 ns, TNS -2.12 ns, ideal clocks | `fp_track_east` |
| Throughput | at most 18 core cycles per set | 18.00 | bench `test=workload` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | 12 of 12 runs pass, 48,065 cycles | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.5% lines, 98.9% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | sign-off `mutants` |
| Crossings and structure | every crossing listed with its scheme | pass on the placed netlist | sign-off `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | early run passes on the placed database | sign-off `--early` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | skew 0.850 ns (0.554 among registers), insertion 2.978 ns at the slow corner (estimate, **miss**) | `scripts/clock_report.py`, `route_track_east` |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | lane_clk3 skew 0.511 ns at the slow corner (estimate, **miss**), others pass | same |
| Outline | landscape 1.4:1, 52% utilization | 2,255 x 1,610 um, 50% at placement | `fp_track_east` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Pipeline regions | density at most 0.65 | 0.46 in each sandwich | `scripts/region_density.py`, `fp_track_east` |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | not measured on extracted parasitics (not routed) | |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed:

* Specification, interface description, design review table, reference
  model, full RTL, self-checking testbench, unit benches, the four-state
  reset check.
* Constraints for the functional and scan-shift modes, with every exception
  explained; the early sign-off run passes on the placed database.
* Synthesis, floorplan, macro and pin placement, power grid, scan insertion
  and placement, with the floorplan check; clock trees and timing repair in
  both modes at both corners.
* The project's own scripts for clock trees, Gray buses, utilization, region
  density and scan flush, each seen to fail on a bad input.

Open:

* Detailed routing, GDS, views and the full sign-off run. The plan's
  floorplan could not be routed (global route overflow 57,817,
  `runs/clock_tree_and_global_route.rst`); the track memories now stand
  against the east edge (`runs/floorplan_channel.rst`), where the global
  route has no overflow and detailed routing converges
  (`runs/route_track_east.rst`).
* Setup at global route (-1.04 ns, the stage-7 loop gains); the pipelines
  now register their own copy of the gains, and that netlist's route
  (`route_gains`) had not finished its global route at the stop.
* The core clock tree misses its skew and insertion targets on estimates,
  partly because the SRAM clocks are deliberately early.
* RTL freeze and the final outline, which follow the first routed run.
* The cell count is 52,000 logic cells against the plan's 31,000, so the die
  grew from the plan's 2,010 x 1,435 um (`runs/first_placement.rst`).

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, the unit benches, the four-state reset check, the flow through
detailed placement with its constraint and floorplan checks, and sign-off's
early run on the placed database. It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make place`, `make cts`, `make route`,
`make final` (GDS), `make handoff` (GDS and views), `make early`,
`make vectors` (regenerates `tests/cases` from the model), `make unit`, and
`make signoff` (the sign-off command and the project's own scripts on the
routed design).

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
