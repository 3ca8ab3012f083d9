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

![routed GDS](runs/first_signoff.png)

The picture is the GDS of run `first_signoff` (2,255 x 1,610 um die,
elastic buffers on the west edge, track memories against the east edge,
keep-out at the northeast corner), drawn by `scripts/gds_picture.py`.

**RTL freeze.** The RTL is frozen at commit `a385076` (the pipelines register
their own loop gains). Later RTL changes need a reason from a report, a review
finding or a failing test.

## Targets and results

Figures are from run `first_signoff` (`runs/first_signoff.rst`): the RTL of
commit `a385076`, the flow and scripts of commit `6900e6c`, run by the
sign-off command and the project's own scripts; bench, coverage and mutant
figures are from the same sign-off run. The design is **not signed off**
(SIGNOFF FAIL). It has been routed to GDS and the full sign-off has run in
both modes, but the detailed route stopped with 2,539 router violations and
the final database was made without the post-route repair stage, which has
not run yet. Every miss stands in `signoff/pending` with its figure.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup, functional mode | 7.142 ns, 5% OCV | -1.5415 ns slow, 431 endpoints, TNS -116.3 ns (**miss**) | sign-off `slack` |
| Hold, functional mode | no negative slack | -0.131 ns slow, -0.076 ns typical, -0.040 ns fast, lane data inputs (**miss**) | sign-off `slack` |
| Scan shift | 25 MHz, both corners | recovery -0.557 ns slow on core_rst_n, hold -0.005 ns fast (**miss**) | sign-off `slack` |
| Throughput | at most 18 core cycles per set | 18.00 | sign-off `bench` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | all runs pass, 48,065 cycles; gate-level runs pass | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | pass | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | pass (two survivors, `doc/verification.rst`) | sign-off `mutants` |
| Equivalence, crossings, structure | final netlist | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | pass | sign-off `sdc`, `constrained`, `exceptions` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | skew 0.735 ns (0.542 ns over registers alone), insertion 2.695 ns at the slow corner (**miss** on skew) | `scripts/clock_report.py` on extracted parasitics |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | skew 0.482, 0.697, 0.510, 0.743 ns slow (**miss** on lanes 1-3; registers alone at most 0.254 ns); insertion at most 2.241 ns | same |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | spread at most 1.496 ns, delay at most 2.562 ns (pass, on a route with shorts) | `scripts/gray_report.py`, `runs/gray_buses.csv` |
| Outline | landscape 1.4:1, 52% utilization | 2,255 x 1,610 um, 52.76% routed; derived outline 2,276.20 x 1,625.85 um | `scripts/utilization.py` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Power and static IR drop | 3% per rail | 117.5 mW; IR drop within limit | sign-off `power`, `ir` |
| Routing, DRC, LVS, antennas | clean | 2,386 routing markers and 720 shorts; 424 DRC markers; 89 LVS shorts; 412 antenna nets, 3,862 markers of the strict antenna deck (**miss**) | sign-off `routing`, `drc`, `lvs`, `antenna`; `scripts/antenna_check.sh` |
| Electrical | Liberty and SDC limits | 458 slew and 542 capacitance pins over at the slow corner (**miss**) | sign-off `electrical` |

## Status

Closed:

* Specification, interface description, design review table, reference
  model, full RTL (frozen), self-checking testbench, unit benches, the
  four-state reset check, coverage and mutants in CI.
* Constraints for the functional and scan-shift modes, with every exception
  explained.
* Synthesis, floorplan, macro and pin placement, power grid, scan insertion
  and stitching, clock trees (with clock buffers moved off wires that must go
  round a macro, and channel buffers), timing repair in both modes, global
  routing with no overflow, a detailed route, fill and GDS, and one full
  sign-off run in both modes with its pending list.
* The project's own scripts for clock trees, Gray buses, utilization (with
  the outline derivation), region density, scan flush, the strict antenna
  check of the GDS and the GDS picture; all but the picture seen to fail on
  a bad input.

Open:

* The detailed route is not clean (2,539 router violations, 412 antenna
  nets) and the post-route repair stage (`flow/eco.tcl`) has not run; the
  routing, drc, lvs, antenna, slack, clocks and electrical items of
  `signoff/pending` follow from it.
* Clock skew on extracted parasitics: core_clk 0.735 ns and lanes 1-3 up to
  0.743 ns, widened by the SRAM clock pins.
* Hand-off views (`make views`) have not been built from a routed database.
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

Other targets: `make bench`, `make place`, `make cts`,
`make route` (detailed route, extraction and the post-route repair), `make route_timing`,
`make final` (GDS), `make handoff` (GDS and views), `make early`,
`make vectors` (regenerates `tests/cases` from the model), `make unit`, and
`make signoff` (the sign-off command and the project's own scripts on the
routed design; `scripts/signoff.sh` takes `FLOW` for another build folder,
`OUT` for the run's folder and `RECORD=1` to renew `runs/signoff.csv`).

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
