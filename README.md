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

![placed layout](runs/place_2255x1610.png)

The picture is the detailed placement of run `place_2255x1610` (2,255 x
1,610 um die, keep-out at the northeast corner).

## Targets and results

Figures are from commit `FIGURES_COMMIT`, at the run named in each row.
The design is **not signed off**: it has been placed, not yet routed, and the
sign-off items that need a routed database have not run.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk | 140 MHz (7.142 ns) at the slow corner with 5% OCV | WNS -0.19 ns, TNS -2.40 ns, ideal clocks, placed | `place_rtl2` |
| Throughput | at most 18 core cycles per set | 18.00 | bench `test=workload` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | 12 of 12 runs pass, 48,065 cycles | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.5% lines, 98.9% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | sign-off `mutants` |
| Crossings | every crossing listed with its scheme | 13 of 13 items pass on the placed netlist | sign-off `crossings` |
| Outline | landscape 1.4:1, 52% utilization | 2,255 x 1,610 um, 49.0% placed | `place_2255x1610` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Clock skew and insertion | core_clk 0.6 / 2.7 ns, lane clocks 0.5 / 2.7 ns | not measured (no tree yet) | |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | not measured (not routed) | |
| Static IR drop | 3% per rail | not measured | |
| Setup and hold, both modes and corners | no negative slack | not measured after the tree | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed:

* Specification, interface description, design review table, reference
  model, full RTL, self-checking testbench, unit benches.
* Constraints for the functional and scan-shift modes, with every exception
  explained; the early sign-off run passes on the placed database.
* Synthesis, floorplan, macro and pin placement, power grid, scan insertion
  and placement, with the floorplan check.

Open:

* Clock trees, routing, GDS, the full sign-off run, the clock and Gray-bus
  reports and the scan shift simulation.
* The cell count is 51,000 logic cells against the plan's 31,000, so the die
  grew from the plan's 2,010 x 1,435 um (see `runs/first_placement.rst`).

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, the unit benches, the four-state reset check, the flow through
detailed placement with its constraint and floorplan checks, and sign-off's
early run on the placed database. It ends with a line `N passed, N failed`.

Other targets: `make bench`, `make place`, `make early`, `make vectors`
(regenerates `tests/cases` from the model), `make unit`, and `make signoff`.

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
