#!/usr/bin/env python3
"""Spread and delay of the eight Gray pointer buses of faenza_ocr, at the slow and fast corners.

    python3 scripts/gray_report.py build/flow/6_final.odb --spef-slow S.spef --spef-fast F.spef \\
        --report runs/gray_buses.csv --rst doc/generated/gray_buses_tables.rst --run NAME
"""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
LANES = 4
BITS = 9
COLUMNS = ["corner", "bus", "bit", "launch", "capture", "launch_clock", "capture_clock", "clock_ns", "rise_ns",
           "fall_ns", "delay_ns", "distance_um", "cells", "wire_um", "layers", "nets_um", "branches", "note"]
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--spef-slow", help="extracted parasitics of the slow corner")
    parser.add_argument("--spef-fast", help="extracted parasitics of the fast corner")
    parser.add_argument("--estimate", action="store_true",
                        help="without SPEF, estimate parasitics from placement")
    parser.add_argument("--report", required=True, help="CSV table of the buses")
    parser.add_argument("--bits", help="CSV table of every bit")
    parser.add_argument("--rst", help="reStructuredText include with the tables of every bus and bit")
    parser.add_argument("--run", help="name of the run that made the database and parasitics")
    parser.add_argument("--reuse", action="store_true",
                        help="read the session tables already in --out instead of running OpenROAD")
    parser.add_argument("--out", default="build/analysis/gray", help="folder for logs and raw results")
    parser.add_argument("--spread", type=float, default=1.5, help="limit of the bit-to-bit spread, ns")
    parser.add_argument("--delay", type=float, default=5.0, help="limit of the path delay, ns")
    return parser.parse_args()


def read_session(results, corner):
    with open(results) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            return f"{corner}: {results} has columns {reader.fieldnames}, expected {COLUMNS}", []
        return None, list(reader)


def session(options, out, corner):
    results = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
    if options.reuse:
        if not results.exists():
            return f"{corner}: no session table {results} to reuse", []
        return read_session(results, corner)
    results.unlink(missing_ok=True)
    spef = getattr(options, f"spef_{corner}") or ""
    env = dict(os.environ, GRAY_CORNER=corner, GRAY_RESULTS=str(results.resolve()),
               GRAY_ODB=str(pathlib.Path(options.odb).resolve()),
               GRAY_SPEF=str(pathlib.Path(spef).resolve()) if spef else "")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", "2", "scripts/gray_report.tcl"]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=1800)
    except subprocess.TimeoutExpired:
        return f"{corner}: timed out, see {log}", []
    if done.returncode != 0 or not results.exists():
        return f"{corner}: openroad failed (rc {done.returncode}), see {log}", []
    return read_session(results, corner)


# Numbers of one bit
# Every field is read strictly: a number that does not parse, or layer lengths that do not add up
# to the bit's wire, fail the report rather than drop the bit.
def read_bit(row):
    bit = dict(row)
    for name in ("clock_ns", "rise_ns", "fall_ns", "delay_ns", "distance_um", "wire_um", "nets_um"):
        try:
            bit[name] = float(row[name])
        except (TypeError, ValueError):
            raise ValueError(f"{name} '{row[name]}' is not a number")
    if not (row["branches"] or "").isdigit():
        raise ValueError(f"branches '{row['branches']}' is not a count")
    bit["branches"] = int(row["branches"])
    bit["cells"] = [] if row["cells"] == "-" else (row["cells"] or "").split(",")
    for cell in bit["cells"]:
        if not re.fullmatch(r"sg13g2_\w+", cell):
            raise ValueError(f"cell '{cell}' in '{row['cells']}'")
    bit["layers"] = {}
    if row["layers"] != "-":
        for item in (row["layers"] or "").split(","):
            found = re.fullmatch(r"(\w+)=(\d+\.\d+)", item)
            if not found or found.group(1) not in ROUTING_LAYERS:
                raise ValueError(f"layer length '{item}' in '{row['layers']}'")
            bit["layers"][found.group(1)] = float(found.group(2))
    if abs(sum(bit["layers"].values()) - bit["wire_um"]) > 0.1 * (len(bit["layers"]) + 1):
        raise ValueError(f"layer lengths {row['layers']} do not add up to {row['wire_um']} um")
    return bit


def source_of_run(options):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    lines = [f"run {options.run or 'not named'}", f"database {options.odb}",
             f"commit {commit}{' with local changes' if changed else ''}"]
    for corner in CORNERS:
        spef = getattr(options, f"spef_{corner}")
        lines.append(f"{corner} parasitics {spef or 'estimated from placement'}")
    if options.reuse:
        lines.append(f"session tables reused from {options.out}")
    return lines


def write_rst(path, options, summary, bits, failures):
    kinds = [f"write pointer, lane {lane}" for lane in range(LANES)] + \
            [f"read pointer, lane {lane}" for lane in range(LANES)]
    by_kind = {line["kind"]: line["bus"] for line in summary}
    order = [kind for kind in kinds if kind in by_kind]
    found = {(bit["corner"], bit["bus"], int(bit["bit"])): bit for bit in bits}
    measured = {(line["corner"], line["bus"]): line for line in summary}

    def table(title, header, rows, widths=None):
        text = [f".. list-table:: {title}", "   :header-rows: 1"]
        if widths:
            text.append(f"   :widths: {' '.join(str(width) for width in widths)}")
        text.append("")
        for row in [header] + rows:
            text.append(f"   * - {row[0]}")
            text += [f"     - {cell}" for cell in row[1:]]
        return text + [""]

    source = source_of_run(options)
    verdict = "GRAY FAIL" if failures else "GRAY PASS"
    text = [".. Generated by scripts/gray_report.py; do not edit. Regenerate it with the command in the",
            ".. chapter on the Gray pointer buses.", ""]
    text += ["The tables below were generated by ``scripts/gray_report.py`` from:", ""]
    text += [f"* {line}" for line in source]
    text += [f"* limits: path delay {options.delay} ns, spread {options.spread} ns at each corner",
             f"* verdict: ``{verdict}``", ""]
    for failure in failures:
        text.append(f"* FAIL {failure}")
    if failures:
        text.append("")

    rows = []
    for kind in order:
        bus = by_kind[kind]
        cells = [kind.capitalize(), f"``{bus}``"]
        for corner in CORNERS:
            line = measured.get((corner, bus))
            cells += [line["longest_ns"], line["spread_ns"]] if line else ["-", "-"]
        results = {measured[(corner, bus)]["result"] for corner in CORNERS if (corner, bus) in measured}
        cells.append("FAIL" if "FAIL" in results or len(results) == 0 else "PASS")
        rows.append(cells)
    text += table("Gray pointer buses (ns)",
                  ["Bus", "Launch registers", "Longest, slow", "Spread, slow", "Longest, fast", "Spread, fast",
                   "Result"], rows, [16, 34, 10, 10, 10, 10, 10])

    for corner in CORNERS:
        rows = []
        for kind in order:
            bus = by_kind[kind]
            delays = [found.get((corner, bus, index)) for index in range(BITS)]
            line = measured.get((corner, bus))
            rows.append([kind.capitalize()] + [f"{bit['delay_ns']:.3f}" if bit else "-" for bit in delays] +
                        [line["spread_ns"] if line else "-"])
        text += table(f"Path delay of each bit, {corner} corner (ns)",
                      ["Bus"] + [f"Bit {index}" for index in range(BITS)] + ["Spread"], rows,
                      [20] + [7] * BITS + [8])

    rows = []
    for kind in order:
        bus = by_kind[kind]
        here = [found[key] for key in found if key[0] == "slow" and key[1] == bus]
        if not here:
            continue
        clocks = [bit["clock_ns"] for bit in here]
        distances = [bit["distance_um"] for bit in here]
        wires = [bit["wire_um"] for bit in here]
        total = sum(wires) or 1.0
        shares = []
        for layer in ROUTING_LAYERS:
            length = sum(bit["layers"].get(layer, 0.0) for bit in here)
            if length:
                shares.append(f"{layer} {100 * length / total:.0f}%")
        cells = {}
        for bit in sorted(here, key=lambda bit: int(bit["bit"])):
            for cell in bit["cells"]:
                cells.setdefault(cell, []).append(bit["bit"])
        nets = [bit["nets_um"] for bit in here]
        rows.append([kind.capitalize(), f"{min(distances):.0f} to {max(distances):.0f}",
                     f"{min(wires):.0f} to {max(wires):.0f}", ", ".join(shares) or "no wire",
                     f"{min(nets):.0f} to {max(nets):.0f}",
                     "; ".join(f"``{cell}`` on bit{'s' if len(bits) > 1 else ''} {', '.join(bits)}"
                               for cell, bits in sorted(cells.items())) or "none",
                     f"{max(clocks) - min(clocks):.3f}"])
    text += table("Placement and wiring of each bus",
                  ["Bus", "Register distance (um)", "Wire on the path (um)", "Path wire by layer",
                   "Whole nets (um)", "Cells between the registers", "Launch clock skew, slow (ns)"],
                  rows, [14, 10, 10, 18, 10, 26, 12])

    rows = []
    for kind in order:
        bus = by_kind[kind]
        here = [found[key] for key in found if key[0] == "slow" and key[1] == bus]
        if not here:
            continue
        latest = max(here, key=lambda bit: max(bit["rise_ns"], bit["fall_ns"]))
        earliest = min(here, key=lambda bit: min(bit["rise_ns"], bit["fall_ns"]))
        cells = []
        for bit in (latest, earliest):
            cells += [f"bit {bit['bit']}", f"{bit['delay_ns']:.3f}",
                      ", ".join(f"``{cell}``" for cell in bit["cells"]) or "none",
                      f"{bit['wire_um']:.0f}", f"{bit['nets_um']:.0f}", str(bit["branches"])]
        rows.append([kind.capitalize()] + cells)
    text += table("Latest and earliest bit of each bus, slow corner",
                  ["Bus", "Latest", "Delay (ns)", "Cells", "Path wire (um)", "Whole nets (um)", "Branches",
                   "Earliest", "Delay (ns)", "Cells", "Path wire (um)", "Whole nets (um)", "Branches"],
                  rows, [14, 5, 6, 13, 6, 6, 5, 5, 6, 13, 6, 6, 5])

    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text).rstrip() + "\n")


def main():
    options = arguments()
    if not (options.spef_slow and options.spef_fast) and not options.estimate:
        sys.exit("gray_report: give --spef-slow and --spef-fast, or --estimate before extraction")
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        answers = list(pool.map(lambda corner: session(options, out, corner), CORNERS))
    failures = [error for error, _ in answers if error]
    rows = [row for _, found in answers for row in found]

    # Buses by their clocks: a write pointer from each lane, a read pointer into each lane
    expected = {}
    for lane in range(LANES):
        expected[(f"lane_clk{lane}", "core_clk")] = f"write pointer, lane {lane}"
        expected[("core_clk", f"lane_clk{lane}")] = f"read pointer, lane {lane}"

    buses = {}
    parsed = []
    for row in rows:
        if row["capture"] == "-" or row["note"].startswith("capture register"):
            failures.append(f"{row['corner']} {row['bus']} bit {row['bit']}: {row['note']}")
            continue
        try:
            bit = read_bit(row)
        except ValueError as error:
            failures.append(f"{row['corner']} {row['bus']} bit {row['bit']}: can't read {error}")
            continue
        if not options.estimate and not bit["layers"]:
            failures.append(f"{row['corner']} {row['bus']} bit {row['bit']}: no routed wire on a database "
                            "with extracted parasitics")
        parsed.append(bit)
        buses.setdefault(row["bus"], []).append(row)

    summary = []
    found_pairs = {}
    for bus, bits in sorted(buses.items()):
        clocks = {(row["launch_clock"], row["capture_clock"]) for row in bits}
        if len(clocks) != 1:
            failures.append(f"{bus}: bits cross between different clocks {sorted(clocks)}")
            continue
        pair = clocks.pop()
        found_pairs.setdefault(pair, []).append(bus)
        for corner in CORNERS:
            here = [row for row in bits if row["corner"] == corner]
            indices = sorted(int(row["bit"]) for row in here)
            if indices != list(range(BITS)):
                failures.append(f"{bus} {corner}: bits {indices}, expected 0 to {BITS - 1}")
                continue
            latest = max(max(float(row["rise_ns"]), float(row["fall_ns"])) for row in here)
            earliest = min(min(float(row["rise_ns"]), float(row["fall_ns"])) for row in here)
            longest = max(here, key=lambda row: float(row["delay_ns"]))
            spread = latest - earliest
            delay = float(longest["delay_ns"])
            problems = []
            if delay > options.delay:
                problems.append(f"delay {delay:.3f} ns over {options.delay} ns (bit {longest['bit']})")
            if spread > options.spread:
                problems.append(f"spread {spread:.3f} ns over {options.spread} ns")
            failures += [f"{bus} {corner}: {problem}" for problem in problems]
            summary.append({"bus": bus, "kind": expected.get(pair, "unexpected"), "launch_clock": pair[0],
                            "capture_clock": pair[1], "corner": corner, "bits": len(here),
                            "longest_ns": f"{delay:.3f}", "longest_bit": longest["bit"],
                            "spread_ns": f"{spread:.3f}", "result": "FAIL" if problems else "PASS"})

    for pair, name in expected.items():
        if len(found_pairs.get(pair, [])) != 1:
            failures.append(f"{name} ({pair[0]} to {pair[1]}): {len(found_pairs.get(pair, []))} buses found")
    for pair, names in found_pairs.items():
        if pair not in expected:
            failures.append(f"unexpected Gray bus {', '.join(names)} from {pair[0]} to {pair[1]}")

    # Report
    notes = sorted({row["note"] for row in rows if not row["note"].startswith("capture register")})
    fields = ["bus", "kind", "launch_clock", "capture_clock", "corner", "bits", "longest_ns", "longest_bit",
              "spread_ns", "result"]
    report = pathlib.Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with open(report, "w", newline="") as stream:
        stream.write("# Gray pointer buses, launch register clock pin to first synchronizer stage D pin\n")
        for line in source_of_run(options) + [f"session {note}" for note in notes]:
            stream.write(f"# {line}\n")
        stream.write(f"# limits: delay {options.delay} ns, spread {options.spread} ns at each corner\n")
        writer = csv.DictWriter(stream, fields)
        writer.writeheader()
        writer.writerows(summary)
        stream.write(f"# {'GRAY FAIL' if failures else 'GRAY PASS'}\n")
    if options.rst:
        write_rst(options.rst, options, summary, parsed, failures)
    if options.bits:
        with open(options.bits, "w", newline="") as stream:
            columns = ["corner", "bus", "bit", "launch", "capture", "launch_clock", "capture_clock",
                       "clock_ns", "rise_ns", "fall_ns", "delay_ns", "distance_um", "cells", "wire_um", "layers",
                       "nets_um", "branches"]
            writer = csv.DictWriter(stream, columns, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)

    print(f"{'bus':<40} {'launch':<10} {'capture':<10} {'corner':<6} {'longest':>7} {'spread':>7}  result")
    for line in summary:
        print(f"{line['bus']:<40} {line['launch_clock']:<10} {line['capture_clock']:<10} {line['corner']:<6} "
              f"{line['longest_ns']:>7} {line['spread_ns']:>7}  {line['result']}")
    for note in notes:
        print(f"session: {note}")
    if any(note.startswith("estimate") or "ideal" in note for note in notes):
        print("note: estimate, not extracted parasitics with a built clock tree")
    print(f"report in {report}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("GRAY FAIL" if failures else "GRAY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
