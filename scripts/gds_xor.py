#!/usr/bin/env python3
"""Layer by layer XOR of two GDS files of the block, the mask list for a metal-only ECO.

    $PYTHON_EXE scripts/gds_xor.py OLD.gds NEW.gds [--csv FILE] [--base-layers NAME ...] [--threads N]
        [--xor-gds FILE]
        (NAME is a kit layer name, Activ for all its purposes or Activ.drawing for one)
"""

import argparse
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Front-end layers drawn by the kit's cells (stdcell, SRAM, IO and primitive libraries)
FRONT_END = ["Activ", "GatPoly", "PolyRes", "NWell", "PWell", "nBuLay", "pSD", "nSD", "Cont",
             "ThickGateOx", "SalBlock", "EXTBlock", "EmWind", "EmWiHV"]


def kit_layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def resolve(wanted, names):
    keys, unknown = set(), []
    for name in wanted:
        found = {key for key, full in names.items() if full == name or full.split(".")[0] == name}
        if not found:
            unknown.append(name)
        keys |= found
    return keys, unknown


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path}: expected one top cell, found {len(layout.top_cells())}")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def instances(layout, front_keys):
    # Via cells sit in the top cell next to the placed cells and change with every routing edit,
    # so they are kept apart; a cell counts as placed when its hierarchy draws a front-end layer.
    indexes = [layout.find_layer(*key) for key in front_keys]
    indexes = [index for index in indexes if index is not None]
    placed = set()
    for cell in layout.each_cell():
        if any(not cell.shapes(index).is_empty() for index in indexes):
            placed.add(cell.cell_index())
            placed.update(cell.caller_cells())
    cells, wiring = Counter(), Counter()
    for inst in layout.top_cell().each_inst():
        key = (inst.cell.name, str(inst.dcplx_trans))
        if inst.is_regular_array():
            key += (str(inst.da), str(inst.db), inst.na, inst.nb)
        (cells if inst.cell_index in placed else wiring)[key] += 1
    return cells, wiring


def compare_layer(key, old, new, store):
    regions, labels = [], []
    for layout in (old, new):
        shapes = layout.top_cell().begin_shapes_rec(layout.layer(*key))
        regions.append(db.Region(shapes, store))
        labels.append(db.Texts(shapes, store))
    counts = [region.count() + text.count() for region, text in zip(regions, labels)]
    xor = regions[0] ^ regions[1]
    differences = xor.count()

    # Labels compared as small squares carrying their string, so a renamed label counts too
    same = db.PropertyConstraint.SamePropertiesConstraint
    marks = [text.polygons(1, "label") for text in labels]
    differences += marks[0].not_(marks[1], same).count() + marks[1].not_(marks[0], same).count()
    return counts, differences, xor


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--csv", help="mask list written here as well as to stdout")
    parser.add_argument("--base-layers", nargs="+", default=FRONT_END, help="kit layer names that must not differ")
    parser.add_argument("--threads", type=int, choices=range(1, 5), default=4)
    parser.add_argument("--xor-gds", help="the XOR shapes of every layer written here, for pictures")
    options = parser.parse_args()
    start = time.time()

    names = kit_layer_names()
    base_keys, unknown = resolve(options.base_layers, names)
    front_keys, _ = resolve(FRONT_END, names)
    if unknown:
        print(f"gds_xor: unknown layer names {' '.join(unknown)}", file=sys.stderr)
        return 1
    try:
        old, new = read(options.old), read(options.new)
    except RuntimeError as error:
        print(f"gds_xor: {error}", file=sys.stderr)
        return 1

    store = db.DeepShapeStore()
    store.threads = options.threads
    rows = [["layer", "name", "shapes_old", "shapes_new", "xor", "differs", "base"]]
    failed_layers = []
    result = db.Layout()
    result.dbu = old.dbu
    result_top = result.create_cell(old.top_cell().name)
    for key in sorted(layer_keys(old) | layer_keys(new)):
        counts, differences, xor = compare_layer(key, old, new, store)
        if differences:
            result_top.shapes(result.layer(*key)).insert(xor)
        name = names.get(key, "-")
        base = key in base_keys
        rows.append([f"{key[0]}/{key[1]}", name, counts[0], counts[1], differences,
                     "yes" if differences else "no", "yes" if base else "no"])
        if differences and base:
            failed_layers.append(name)

    if options.xor_gds:
        result.write(options.xor_gds)

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerows(rows)
    if options.csv:
        with open(options.csv, "w", newline="") as output:
            csv.writer(output, lineterminator="\n").writerows(rows)

    # Top cell, die extent and placed cells
    old_top, new_top = old.top_cell(), new.top_cell()
    old_cells, old_wiring = instances(old, front_keys)
    new_cells, new_wiring = instances(new, front_keys)
    only_old, only_new = old_cells - new_cells, new_cells - old_cells
    checks = [
        ("top cell", old_top.name == new_top.name, f"{old_top.name} / {new_top.name}"),
        ("die extent", old_top.dbbox() == new_top.dbbox(), f"{old_top.dbbox()} / {new_top.dbbox()}"),
        ("placed cells", not only_old and not only_new,
         f"{sum(old_cells.values())} / {sum(new_cells.values())}, "
         f"{sum(only_old.values())} only in old, {sum(only_new.values())} only in new"),
    ]
    print()
    for label, equal, detail in checks:
        print(f"{label:13s} {'equal' if equal else 'DIFFERS'}  {detail}")
    for side, moved in (("old", only_old), ("new", only_new)):
        for key in sorted(moved)[:10]:
            print(f"  only in {side}: {' '.join(str(part) for part in key)}")
    print(f"{'via cells':13s} {sum((old_wiring - new_wiring).values())} only in old, "
          f"{sum((new_wiring - old_wiring).values())} only in new (geometry in the table)")
    print(f"differing layers: {' '.join(row[1] + '(' + row[0] + ')' for row in rows[1:] if row[5] == 'yes') or 'none'}")

    failures = [f"base layer {name} differs" for name in failed_layers]
    failures += [f"{label} differs" for label, equal, _ in checks if not equal]
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
