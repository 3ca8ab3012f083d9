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

![routed GDS](runs/wire_model.png)

The picture is the GDS of run `wire_model` (2,255 x 1,610 um die,
elastic buffers on the west edge, track memories against the east edge,
keep-out at the northeast corner, the four cell-free squares at the inner
macro corners), drawn by `scripts/gds_picture.py`.

**RTL freeze.** The RTL is frozen at commit `a385076` (the pipelines register
their own loop gains). Later RTL changes need a reason from a report, a review
finding or a failing test.

## Targets and results

Figures are from run `wire_model` (`runs/wire_model.rst`): a clean clone of
commit `dc8d821` (RTL of commit `a385076`) built the design from synthesis
through both post-route repair rounds with `make route`; at commit `30641e7`
the route fix stage (`flow/route_fix.tcl`) and `RECORD=1 JOBS=12 make signoff`
built the finish stage, GDS and views and ran the sign-off command and the
project's scripts, renewing `runs/signoff.csv`, `runs/gray_buses.csv` and
`runs/gray_bits.csv`. Bench, coverage and mutant figures are from the same
sign-off run. The design is **not signed off** (SIGNOFF FAIL, 25 checks
passing; failed: slack, on shift-mode hold, which had no pending row yet, and
on three functional hold rows that no longer failed; open: clocks,
electrical). `signoff/pending` was brought to this run's figures afterwards;
a partial sign-off run on the same layout at commit `fa5b673`
(`signoff run --only slack,clocks,electrical`) reads slack, clocks and
electrical OPEN against it, with every miss under its row; the full run was
not repeated.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core_clk setup, functional mode | 7.142 ns, 5% OCV | -0.912 ns slow, 72 endpoints, TNS -22.26 ns (worst in the scheduler's window read-back; carrier pipeline 1's loop path next) (**miss**) | sign-off `slack` |
| Hold, functional mode | no negative slack | pass at every corner | sign-off `slack` |
| Scan shift | 25 MHz, both corners | setup passes (+3.565 ns slow); hold misses by -1.031 ns slow, -0.692 ns typical, -0.502 ns fast on 36 to 38 Gray bits into their synchronizers (**miss**, `runs/wire_model.rst`) | sign-off `slack` |
| Throughput | at most 18 core cycles per set | 18.00 | sign-off `bench` |
| Testbench | aligned sets at full load, skew to 96 words, +/-100 ppm, at most 50,000 cycles | all runs pass, 48,065 cycles; gate-level runs pass | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | pass | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | pass (two survivors, `doc/verification.rst`) | sign-off `mutants` |
| Equivalence, crossings, structure | final netlist | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` |
| Constraints | every port budget and exception per the limits | pass | sign-off `sdc`, `constrained`, `exceptions` |
| core_clk tree | skew 0.6 ns, insertion 2.7 ns | skew 0.617 ns, insertion 2.796 ns at the slow corner (**miss**) | `scripts/clock_report.py` on extracted parasitics |
| Lane clock trees | skew 0.5 ns, insertion 2.7 ns | pass: skews 0.043 to 0.088 ns, insertion at most 1.000 ns at the slow corner | same |
| Gray buses | spread 1.5 ns, delay 5 ns, both corners | pass: worst spread 0.646 ns (lane 3 write pointer, slow), longest path under 1 ns | `scripts/gray_report.py` |
| Outline | landscape 1.4:1, 52% utilization | 2,255 x 1,610 um, 54.22% routed, over the script's 51 to 53% (**miss**); the outline for 52% would now be 2,307.15 x 1,647.96 um; the goal on die area, set from run `first_signoff`, is met | `scripts/utilization.py` |
| Scan chains | eight chains, every bit shifts | flush passes on the final netlist | `tests/scan/run.sh` |
| Keep-out | 150 x 150 um northeast, all layers | placement and routing blockage on every layer | floorplan check |
| Power and static IR drop | 3% per rail | 120.6 mW; static IR drop 0.138% (1.66 mV) | sign-off `power`, `ir` |
| Routing, DRC, LVS, antennas | clean | pass: 0 opens and 0 router markers, DRC 0 markers, LVS clean, 0 antenna nets, grid connected; the project's strict antenna deck finds 58 markers (**open**) | sign-off `routing`, `drc`, `lvs`, `antenna`, `parasitics`, `grid`; `scripts/antenna_check.sh` |
| Electrical | Liberty and SDC limits | 19 slew pins (worst 2.978 ns) and 19 capacitance pins (worst 452 fF) over at the slow corner (**miss**) | sign-off `electrical` |
| Clock slew | 150 ps typical | 221 ps on 1 register pin (`u_deskew_reader.capture_q[106]`) (**miss**) | sign-off `clocks` |

## Status

Closed:

* Specification, interface description, design review table, reference
  model, full RTL (frozen), self-checking testbench, unit benches, the
  four-state reset check, coverage and mutants in CI.
* Constraints for the functional and scan-shift modes, with every exception
  explained.
* Synthesis, floorplan (with cell-free squares at the four inner macro
  corners, `runs/channel_mouths.rst`), macro and pin placement, power grid,
  scan insertion and stitching, clock trees, timing repair in both modes,
  global routing with no overflow, detailed routing, two rounds of
  post-route repair on extracted parasitics (SRAM clock arrivals, clock leaf
  slew, slew and capacitance, setup and hold, antenna diodes; every changed
  net routed again, with a check that stops on any net left without wires;
  antenna rounds at the end), fill, GDS and the hand-off views (`make views`:
  LEF, Liberty and SPEF for the slow and fast corners, netlist, SDC for both
  modes, each corner in a session of its own), and full sign-off runs in
  both modes with their pending list.
* `make signoff` from a clean clone builds the design from synthesis to GDS
  and views and runs the sign-off command and the project's scripts (runs
  `eco_rounds` and `wire_model`).
* A wire model correlated to extraction for every stage before it
  (`flow/wire_rc.tcl`, fitted by `scripts/wire_rc_fit.py`): the detailed
  route's extracted setup went from -1.74 ns to -0.40 ns, sign-off's from
  -1.606 ns to -0.912 ns, and electrical misses from 90 and 89 pins to 19
  and 19 (run `wire_model`).
* Lane clock trees: each lane's registers placed in its buffer pair's
  channel; every lane skew passes (0.043 to 0.088 ns, against 0.520 to
  0.635 ns).
* Gray buses: every pointer bus passes at both corners (worst spread
  0.646 ns).
* Functional hold at every corner; the route fix stage leaves 0 router
  violations.
* The project's own scripts for clock trees, Gray buses, utilization (with
  the outline derivation), region density, scan flush, the strict antenna
  check of the GDS and the GDS picture; all but the picture seen to fail on
  a bad input. The post-route repair's check for nets without wires was seen
  to fail on the route of run `channel_mouths` (77 nets).

Open:

* Setup at the slow corner: -0.912 ns, 72 endpoints, TNS -22.26 ns (run
  `wire_model`). The flow's estimates now track extraction (detailed route
  -0.40 ns extracted, against -0.49 ns at global route), but each post-route
  round's rerouting lengthens nets again (first round -0.73 ns on its own
  route), and carrier pipeline 1's loop path holds about 6.6 ns of logic in
  the 7.142 ns period.
* Shift-mode hold: -1.031 ns slow, -0.692 ns typical, -0.502 ns fast, on 36
  to 38 Gray bits into their synchronizers. The flow cut their hold repair
  under `scan_clk` on a premise that sign-off's shift mode does not share
  (it times the D pins across the lane and core branches of the scan clock,
  1.6 ns apart). The earlier flow met them with delay cells, which broke the
  Gray spread. Next step: balance the lane trees' scan-clock insertion to
  the core tree's, then restore the repair.
* core_clk tree at the slow corner: insertion 2.796 ns (limit 2.7 ns) and
  skew 0.617 ns (0.6 ns).
* Clock slew 221 ps at the typical corner on one register pin; 19 slew and
  19 capacitance pins over at the slow corner.
* Utilization 54.22% of the core, over the script's 53%; the outline for 52%
  would now be 2,307.15 x 1,647.96 um.
* The strict antenna deck of the GDS finds 58 markers (Metal2 to
  TopMetal2), not yet traced to their nets; the kit's notes allow a ratio
  up to 220 on nets into an SRAM, which the project's script does not yet
  separate.
* `signoff/pending` carries run `wire_model`'s figures, written after that
  run; only the partial run of slack, clocks and electrical has read it
  (all three OPEN).
* The post-route repair session's exit status 1 under `make`, seen twice on
  the route of run `channel_mouths`, was not traced; it has not come back
  since (`runs/eco_rounds.rst`).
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
`make route` (detailed route, extraction, two rounds of post-route
repair, the second ending with antenna rounds, and the route fix stage), `make route_timing`,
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
