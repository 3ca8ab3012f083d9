#!/usr/bin/env python3
"""Picture of a GDS, every layer shown, for the run records.

    $PYTHON_EXE scripts/gds_picture.py build/flow/6_final.gds runs/NAME.png [--width 1400]
        [--window X0 Y0 X1 Y1] [--mark X0 Y0 X1 Y1 ...] [--mark-file FILE]
        (um: a part of the die, boxes outlined, a file of boxes one a line)
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--window", type=float, nargs=4, help="part of the die to show, um")
    parser.add_argument("--mark", type=float, nargs=4, action="append", default=[], help="box to outline, um")
    parser.add_argument("--mark-file", help="boxes to outline, 'x0 y0 x1 y1' in um a line")
    parser.add_argument("--layers", nargs="+", help="only these layers, as LAYER/DATATYPE")
    parser.add_argument("--grow", type=float, default=0.0, help="um added round each box, to see small ones")
    options = parser.parse_args()
    if options.mark_file:
        for line in open(options.mark_file):
            if line.strip():
                options.mark.append([float(value) for value in line.split()])
    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    cell = view.active_cellview().layout().top_cell()
    if cell is None:
        print(f"{options.gds}: no top cell", file=sys.stderr)
        return 1
    view.max_hier()
    if options.layers:
        wanted = set(options.layers)
        shown = 0
        for layer in view.each_layer():
            visible = f"{layer.source_layer}/{layer.source_datatype}" in wanted
            layer.visible = visible
            shown += visible
        if not shown:
            print(f"{options.gds}: none of the layers {' '.join(options.layers)}", file=sys.stderr)
            return 1
    box = cell.dbbox()
    if options.window:
        box = db.DBox(*options.window)
        view.zoom_box(box)
    else:
        view.zoom_fit()
    for mark in options.mark:
        outline = lay.Annotation()
        outline.p1 = db.DPoint(mark[0] - options.grow, mark[1] - options.grow)
        outline.p2 = db.DPoint(mark[2] + options.grow, mark[3] + options.grow)
        outline.outline = lay.Annotation.OutlineBox
        outline.fmt = ""
        outline.fmt_x = ""
        outline.fmt_y = ""
        view.insert_annotation(outline)
    height = int(options.width * box.height() / box.width())
    view.save_image(options.png, options.width, height)
    print(f"{options.png}: {options.width} x {height}, {box.width():.1f} x {box.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
