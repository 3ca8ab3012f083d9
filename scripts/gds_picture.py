#!/usr/bin/env python3
"""Picture of a GDS, every layer shown, for the run records.

    $PYTHON_EXE scripts/gds_picture.py build/flow/6_final.gds runs/NAME.png [--width 1400]
"""

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    options = parser.parse_args()
    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    cell = view.active_cellview().layout().top_cell()
    if cell is None:
        print(f"{options.gds}: no top cell", file=sys.stderr)
        return 1
    view.max_hier()
    view.zoom_fit()
    box = cell.dbbox()
    height = int(options.width * box.height() / box.width())
    view.save_image(options.png, options.width, height)
    print(f"{options.png}: {options.width} x {height}, {box.width():.1f} x {box.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
