"""Utilization of a faenza_ocr database: standard cells and macros over the core area.

    openroad -python -exit scripts/utilization.py build/flow/6_final.odb --min 51 --max 53
"""

import argparse
import collections
import math
import pathlib
import sys

import odb

# Fill, decap and tap cells are left out: by LEF class, and by name in case a LEF calls them CORE.
LEFT_OUT_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
LEFT_OUT_NAMES = ("fill", "decap", "tap")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--min", type=float, required=True, help="lowest utilization, percent")
    parser.add_argument("--max", type=float, required=True, help="highest utilization, percent")
    parser.add_argument("--target", type=float, default=52.0, help="utilization of the derived outline, percent")
    parser.add_argument("--aspect", type=float, default=1.4, help="width over height of the derived outline")
    return parser.parse_args()


def main():
    options = arguments()
    if not pathlib.Path(options.odb).is_file():
        print(f"UTILIZATION FAIL: no database {options.odb}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"UTILIZATION FAIL: no design in {options.odb}")
        return 1
    micron = block.getDbUnitsPerMicron()

    # Areas by kind
    areas = collections.Counter()
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron ** 2
        kind = master.getType()
        name = master.getName().lower()
        if master.isBlock():
            group = "macros"
        elif kind.startswith(LEFT_OUT_TYPES) or any(word in name for word in LEFT_OUT_NAMES):
            group = "fill, decap and tap"
        else:
            group = "standard cells"
        areas[group] += area
        counts[group] += 1

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron ** 2
    if core_area <= 0 or counts["standard cells"] == 0:
        print(f"UTILIZATION FAIL: core area {core_area:.0f} um2 with {counts['standard cells']} standard cells")
        return 1
    utilization = 100.0 * (areas["standard cells"] + areas["macros"]) / core_area

    # Figures
    print(f"database      {options.odb}")
    print(f"core          {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um, {core_area:.0f} um2")
    for group in ("standard cells", "macros", "fill, decap and tap"):
        print(f"{group:<20} {counts[group]:>7} {areas[group]:>12.0f} um2")
    print(f"utilization   {utilization:.2f}% (standard cells and macros over the core)")

    # Outline at the target utilization and aspect ratio
    # The core keeps the present margins to the die edge, and the die takes the aspect ratio.
    die = block.getDieArea()
    margin_x = (die.dx() - core.dx()) / micron
    margin_y = (die.dy() - core.dy()) / micron
    needed = (areas["standard cells"] + areas["macros"]) / (options.target / 100.0)
    height = math.sqrt(needed / options.aspect)
    for _ in range(50):
        height = needed / (options.aspect * (height + margin_y) - margin_x)
    width = options.aspect * (height + margin_y) - margin_x
    print(f"die           {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, {die.dx() * die.dy() / micron ** 2:.0f} um2")
    print(f"outline       {width + margin_x:.2f} x {height + margin_y:.2f} um die, "
          f"{(width + margin_x) * (height + margin_y):.0f} um2, for {options.target:.0f}% at "
          f"{options.aspect}:1 (core {width:.2f} x {height:.2f} um, {needed:.0f} um2)")

    if options.min <= utilization <= options.max:
        print(f"UTILIZATION PASS: {utilization:.2f}% within {options.min}% to {options.max}%")
        return 0
    print(f"UTILIZATION FAIL: {utilization:.2f}% outside {options.min}% to {options.max}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
