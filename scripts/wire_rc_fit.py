#!/usr/bin/env python3
"""Per-layer wire capacitance and resistance fitted to extracted parasitics.

Reads a routed DEF (each net's wire length on each layer and its via count) and a SPEF of the same
layout (each net's total capacitance and the sum of its resistors), and fits by least squares
    C(net) = sum over layers of c_layer * length_layer + c_via * vias
and the same form for R. Nets shorter than --min-length um are left out. The figures of
flow/wire_rc.tcl come from this script on the final layout and typical-corner SPEF of run eco_rounds.

usage: wire_rc_fit.py ROUTED.def PARASITICS.spef [--min-length 20]
"""

import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Routed length per layer (um) and via count of each net."""
    lengths = collections.defaultdict(collections.Counter)
    vias = collections.Counter()
    units = None
    in_nets = False
    net = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
                continue
            elif text.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if net is not None and match:
                layer, rest = match.group(1), match.group(2)
                if layer not in LAYERS:
                    raise SystemExit(f"{path}: unknown layer {layer} on net {net}")
                previous = None
                for x, y in POINT.findall(rest):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    lengths[net][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                    previous = point
                vias[net] += len(re.findall(r"\)\s+(\S*Via\S*)", rest))
            if text.endswith(";"):
                net = None
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    return lengths, vias


def read_spef(path):
    """Total capacitance (pF, C_UNIT applied) and summed resistance (ohm) of each net."""
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit != "PF":
                    raise SystemExit(f"{path}: capacitance unit {unit}, not PF")
                scale = float(value)
            elif line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                raise SystemExit(f"{path}: resistance unit is not 1 OHM")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                capacitance[net] = float(fields[2]) * scale
                resistance[net] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    if scale is None:
        raise SystemExit(f"{path}: no *C_UNIT line")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    lengths, vias = read_def(args.def_file)
    capacitance, resistance = read_spef(args.spef_file)
    rows, cap, res = [], [], []
    for net, per_layer in lengths.items():
        if net not in capacitance or sum(per_layer.values()) < args.min_length:
            continue
        rows.append([per_layer[layer] for layer in LAYERS] + [vias[net]])
        cap.append(capacitance[net])
        res.append(resistance[net])
    if len(rows) < 100:
        raise SystemExit(f"only {len(rows)} nets matched between {args.def_file} and {args.spef_file}")
    matrix = np.array(rows)
    used = [i for i in range(matrix.shape[1]) if matrix[:, i].sum() > 0]
    c_fit = np.linalg.lstsq(matrix[:, used], np.array(cap), rcond=None)[0]
    r_fit = np.linalg.lstsq(matrix[:, used], np.array(res), rcond=None)[0]
    columns = LAYERS + ["via"]
    print(f"{len(rows)} nets of {args.min_length:g} um and more")
    print("layer,length_um,capacitance_fF_per_um,resistance_ohm_per_um")
    for index, c_value, r_value in zip(used, c_fit, r_fit):
        unit = "a via" if columns[index] == "via" else "per um"
        print(f"{columns[index]},{matrix[:, index].sum():.0f},{c_value * 1e3:.4f},{r_value:.4f}  ({unit})")
    total = matrix[:, :len(LAYERS)].sum()
    print(f"total length {total:.0f} um, mean {sum(cap) * 1e3 / total:.4f} fF/um, "
          f"{sum(res) / total:.4f} ohm/um with vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
