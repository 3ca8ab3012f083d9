#!/usr/bin/env python3
"""Spread and delay of the eight Gray pointer buses of faenza_ocr, at the slow and fast corners.

    python3 scripts/gray_report.py build/flow/6_final.odb --spef-slow S.spef --spef-fast F.spef \\
        --report runs/gray_buses.csv
"""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
LANES = 4
BITS = 9


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--spef-slow", help="extracted parasitics of the slow corner")
    parser.add_argument("--spef-fast", help="extracted parasitics of the fast corner")
    parser.add_argument("--estimate", action="store_true",
                        help="without SPEF, estimate parasitics from placement")
    parser.add_argument("--report", required=True, help="CSV table of the buses")
    parser.add_argument("--bits", help="CSV table of every bit")
    parser.add_argument("--out", default="build/analysis/gray", help="folder for logs and raw results")
    parser.add_argument("--spread", type=float, default=1.5, help="limit of the bit-to-bit spread, ns")
    parser.add_argument("--delay", type=float, default=5.0, help="limit of the path delay, ns")
    return parser.parse_args()


def session(options, out, corner):
    results = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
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
    with open(results) as stream:
        return None, list(csv.DictReader(stream, delimiter="\t"))


def source_of_run(options):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    lines = [f"database {options.odb}", f"commit {commit}{' with local changes' if changed else ''}"]
    for corner in CORNERS:
        spef = getattr(options, f"spef_{corner}")
        lines.append(f"{corner} parasitics {spef or 'estimated from placement'}")
    return lines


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
    for row in rows:
        if row["capture"] == "-" or row["note"].startswith("capture register"):
            failures.append(f"{row['corner']} {row['bus']} bit {row['bit']}: {row['note']}")
            continue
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
    if options.bits:
        with open(options.bits, "w", newline="") as stream:
            columns = ["corner", "bus", "bit", "launch", "capture", "launch_clock", "capture_clock",
                       "clock_ns", "rise_ns", "fall_ns", "delay_ns"]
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
