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

![global route](runs/global_route_gains.png)

The picture is the global route of run `route_gains` (2,255 x 1,610 um die,
elastic buffers on the west edge, track memories against the east edge,
keep-out at the northeast corner).

**RTL freeze.** The RTL is frozen at commit `a385076` (the pipelines register
their own loop gains). Later RTL changes need a reason from a report, a review
finding or a failing test.

## Targets and results

Figures are from commit `98c4c4c` (bench and mutants) and the run named in
each row; runs `route_gains` used the RTL of commit `a385076` and the flow of
the commit that adds `runs/route_gains.rst`. The design is **not signed
off**: it has been placed, given its clock trees and routed globally with no
overflow, and its detailed route was down to 4 router violations in its
23rd iteration when these figures were taken. There is no GDS yet, and the
sign-off items that need a routed database have not run. Figures marked
*estimate* rest on placement or global-route parasitics, not extraction.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup and hold, functional mode | 7.142 ns, slow and fast corners, 5% OCV | after the tree: setup +0.050 ns slow, +2.24 ns fast; hold +0.057 ns slow, +0.040 ns fast (estimate) | `route_gains`, stage 4_4 |
| Same, on global-route parasitics | | setup -0.70 ns, TNS -5.57 ns; hold -0.21 ns fast (estimate, **miss**) | `route_gains`, stage 5_1 |
| Scan shift | 25 MHz, both corners | setup +1.22 ns slow; hold +0.178 ns slow, +0.040 ns fast (estimate) | `route_track_east`, stage 4_4 |
| Throughput | at most 18 core cycles per set | 18.00 | bench `test=workload` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | 12 of 12 runs pass, 48,065 cycles | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) | sign-off `mutants` |
| Crossings and structure | every crossing listed with its scheme | pass on the placed netlist | sign-off `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | early run passes on the placed database | sign-off `--early` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | skew 0.989 ns, latest arrival 2.910 ns at the slow corner (estimate, **miss**) | stage 5_1 clock report, `route_gains` |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | skew at most 0.345 ns, latest 1.706 ns (estimate) | same |
| Outline | landscape 1.4:1, 52% utilization | 2,255 x 1,610 um, 52.7% at global route; derived outline 2,275.39 x 1,625.28 um | `scripts/utilization.py`, `route_gains` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Pipeline regions | density at most 0.65 | 0.46 in each sandwich | `scripts/region_density.py`, `fp_track_east` |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | not measured on extracted parasitics (not routed) | |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed:

* Specification, interface description, design review table, reference
  model, full RTL (frozen), self-checking testbench, unit benches, the
  four-state reset check.
* Constraints for the functional and scan-shift modes, with every exception
  explained; the early sign-off run passes on the placed database.
* Synthesis, floorplan, macro and pin placement, power grid, scan insertion
  and placement, with the floorplan check; clock trees and timing repair in
  both modes at both corners; global routing with no overflow.
* The project's own scripts for clock trees, Gray buses, utilization (with
  the outline derivation), region density, scan flush and the strict antenna
  check of the GDS, each seen to fail on a bad input.

Open:

* The end of the detailed route, the post-route repair stage (`flow/eco.tcl`,
  written but not yet run), fill, GDS, views, the full sign-off run and the
  pending list that follows from it (`runs/route_gains.rst`).
* Setup (-0.70 ns) and hold (-0.21 ns) on global-route parasitics, which
  the post-route repair is to close on extracted parasitics.
* The core clock tree misses its skew (0.989 ns) and insertion (2.910 ns)
  targets on estimates; the hold misses follow from it.
* Two mutants survive that no test at the ports can catch
  (`doc/verification.rst`).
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
`make route` (detailed route and the post-route repair), `make route_timing`,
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
