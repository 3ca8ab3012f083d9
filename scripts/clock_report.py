#!/usr/bin/env python3
"""Clock insertion delay and skew of faenza_ocr against the specification, at the slow and fast corners.

    python3 scripts/clock_report.py build/flow/6_final.odb --spef-slow S.spef --spef-fast F.spef
    python3 scripts/clock_report.py build/flow/4_1_cts.odb --estimate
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
LANE_CLOCKS = ("lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")

# (mode, clock) measured; information only where no limit is given
MEASURED = [("func", "core_clk")] + [("func", lane) for lane in LANE_CLOCKS] + [("func", "pclk"), ("shift", "scan_clk")]

# A leaf net wider than this means the clock has no tree yet.
TREE_FANOUT = 32


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--spef-slow", help="extracted parasitics of the slow corner")
    parser.add_argument("--spef-fast", help="extracted parasitics of the fast corner")
    parser.add_argument("--estimate", action="store_true",
                        help="without SPEF, estimate parasitics from placement")
    parser.add_argument("--out", default="build/analysis/clock", help="folder for logs and raw results")
    parser.add_argument("--core-skew", type=float, default=0.6)
    parser.add_argument("--core-insertion", type=float, default=2.7)
    parser.add_argument("--lane-skew", type=float, default=0.5)
    parser.add_argument("--lane-insertion", type=float, default=2.7)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, two threads each")
    return parser.parse_args()


def session(options, out, mode, corner):
    results = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    results.unlink(missing_ok=True)
    spef = getattr(options, f"spef_{corner}") or ""
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_RESULTS=str(results.resolve()),
               CLOCK_ODB=str(pathlib.Path(options.odb).resolve()),
               CLOCK_SPEF=str(pathlib.Path(spef).resolve()) if spef else "")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", "2", "scripts/clock_report.tcl"]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=1800)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: timed out, see {log}", []
    if done.returncode != 0 or not results.exists():
        return f"{mode} {corner}: openroad failed (rc {done.returncode}), see {log}", []
    with open(results) as stream:
        return None, list(csv.DictReader(stream, delimiter="\t"))


def number(value):
    if value in (None, "", "-"):
        return "-"
    return f"{float(value):.3f}"


def limits_of(options, clock):
    if clock == "core_clk":
        return options.core_insertion, options.core_skew
    if clock in LANE_CLOCKS:
        return options.lane_insertion, options.lane_skew
    return None, None


def main():
    options = arguments()
    if not (options.spef_slow and options.spef_fast) and not options.estimate:
        sys.exit("clock_report: give --spef-slow and --spef-fast, or --estimate before extraction")
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sessions
    jobs = [(mode, corner) for mode in ("func", "shift") for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        answers = list(pool.map(lambda job: session(options, out, *job), jobs))
    errors = [error for error, _ in answers if error]
    rows = [row for _, found in answers for row in found]
    clocks = {(row["mode"], row["corner"], row["clock"]): row for row in rows if row["kind"] == "clock"}
    macros = [row for row in rows if row["kind"] == "macro"]

    # Clock table
    failures = list(errors)
    print(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'macros':>6} {'insertion':>9} {'limit':>6} "
          f"{'skew':>6} {'limit':>6} {'reg_skew':>8} {'macro_off':>9} {'leaf':>5}  result")
    for mode, clock in MEASURED:
        for corner in CORNERS:
            row = clocks.get((mode, corner, clock))
            if row is None:
                failures.append(f"{clock} {corner}: not measured")
                print(f"{clock:<10} {corner:<6} {'not measured':>27}  FAIL")
                continue
            insertion = float(row["max_ns"])
            skew = float(row["skew_ns"])
            insertion_limit, skew_limit = limits_of(options, clock)
            problems = []
            if int(row["fanout"]) > TREE_FANOUT:
                leaf = row["note"].split(", widest leaf ")[-1]
                problems.append(f"clock tree missing, {leaf} drives {row['fanout']} sinks")
            else:
                if insertion_limit is not None and insertion > insertion_limit:
                    problems.append(f"insertion {insertion:.3f} ns over {insertion_limit} ns")
                if skew_limit is not None and skew > skew_limit:
                    problems.append(f"skew {skew:.3f} ns over {skew_limit} ns")
            result = "FAIL" if problems else ("PASS" if insertion_limit is not None else "info")
            failures += [f"{clock} {corner}: {problem}" for problem in problems]
            print(f"{clock:<10} {corner:<6} {row['sinks']:>6} {row['macros']:>6} {insertion:>9.3f} "
                  f"{number(insertion_limit):>6} {skew:>6.3f} {number(skew_limit):>6} "
                  f"{number(row['register_skew_ns']):>8} {number(row['offset_ns']):>9} {row['fanout']:>5}  "
                  f"{result}")

    # Macro clock pins
    print()
    print(f"{'macro clock pin':<28} {'clock':<10} {'corner':<6} {'macro':>7} {'captures':>8} "
          f"{'earliest':>8} {'latest':>7} {'offset':>7}")
    for row in sorted(macros, key=lambda row: (row["name"], row["corner"])):
        if row["mode"] != "func":
            continue
        macro_time = float(row["note"].removeprefix("macro at ")) if row["sinks"] != "0" else float(row["min_ns"])
        captures = row["sinks"] if row["sinks"] != "0" else "none"
        print(f"{row['name']:<28} {row['clock']:<10} {row['corner']:<6} {macro_time:>7.3f} {captures:>8} "
              f"{number(row['min_ns'] if row['sinks'] != '0' else None):>8} "
              f"{number(row['max_ns'] if row['sinks'] != '0' else None):>7} {number(row['offset_ns']):>7}")

    # Insertion split of the earliest and latest sink
    paths = [row for row in rows if row["kind"] == "path"]
    print()
    print(f"{'insertion split':<16} {'corner':<6} {'sink':<8} {'cells':>5} {'wire':>7} {'cell':>7} "
          f"{'port':>7} {'total':>7}  pin")
    for mode, clock in MEASURED:
        for corner in CORNERS:
            for which in ("earliest", "latest"):
                found = [row for row in paths
                         if (row["mode"], row["corner"], row["clock"], row["note"]) == (mode, corner, clock, which)]
                if len(found) != 1:
                    failures.append(f"{clock} {corner}: {which} sink's insertion split not measured")
                    continue
                row = found[0]
                print(f"{clock:<16} {corner:<6} {which:<8} {row['sinks']:>5} {float(row['min_ns']):>7.3f} "
                      f"{float(row['max_ns']):>7.3f} {float(row['offset_ns']):>7.3f} "
                      f"{float(row['skew_ns']):>7.3f}  {row['name']}")

    print()
    notes = sorted({row["note"].split(", widest leaf ")[0] for row in clocks.values()})
    print(f"parasitics: {'; '.join(notes) or 'none read'}")
    if any(note.startswith("estimate") for note in notes):
        print("note: estimate, not extracted parasitics")
    print("latency: late arrival of the rising edge, from the driver at the clock port; "
          "offset: macro minus earliest capture register")
    for failure in failures:
        print(f"FAIL {failure}")
    print("CLOCK FAIL" if failures else "CLOCK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
