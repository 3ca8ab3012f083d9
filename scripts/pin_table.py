"""Outline, keep-out, supply straps and ports of a faenza_ocr database, written as reStructuredText includes.

    openroad -python -exit scripts/pin_table.py build/flow/6_final.odb --out doc/generated --run NAME
"""

import argparse
import collections
import pathlib
import re
import statistics
import sys

import odb

KEEPOUT_UM = 150.0
SUPPLY_NETS = ("VDD", "VSS")
EDGES = ("west", "south", "east", "north")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--out", required=True, help="folder for outline.rst, supply.rst and pins.rst")
    parser.add_argument("--run", help="name of the run that made the database")
    return parser.parse_args()


def um(value):
    return f"{value:,.2f}"


def span(values):
    if not values:
        return ""
    low, high = um(min(values)), um(max(values))
    return low if low == high else f"{low} to {high}"


def table(title, header, rows, widths=None):
    text = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        text.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    text.append("")
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text + [""]


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        self.block = chip.getBlock() if chip else None
        if self.block is None:
            raise ValueError(f"no design in {path}")
        self.micron = self.block.getDbUnitsPerMicron()
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        self.die = [self.um(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.core = [self.um(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]

    def um(self, value):
        return value / self.micron

    def box(self, box):
        return [self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax())]


def keepout(layout, failures):
    """Obstructions and blockages that hold the northeast corner of the die."""
    corner = [layout.die[2] - KEEPOUT_UM, layout.die[3] - KEEPOUT_UM, layout.die[2], layout.die[3]]
    layers = {}
    for obstruction in layout.block.getObstructions():
        box = obstruction.getBBox()
        if layout.box(box) == corner:
            layers[box.getTechLayer().getName()] = True
    placement = any(layout.box(blockage.getBBox()) == corner for blockage in layout.block.getBlockages())
    routing = [layer.getName() for layer in layout.db.getTech().getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in routing if name not in layers]
    if missing:
        failures.append(f"keep-out {corner} not obstructed on {', '.join(missing)}")
    if not placement:
        failures.append(f"keep-out {corner} has no placement blockage")
    return corner, [name for name in routing if name in layers], placement


def outline(layout, failures):
    die, core = layout.die, layout.core
    corner, layers, placement = keepout(layout, failures)
    width, height = die[2] - die[0], die[3] - die[1]
    rows = [
        ["Die", f"{um(width)} x {um(height)}", f"{um(die[0])}, {um(die[1])} to {um(die[2])}, {um(die[3])}"],
        ["Core", f"{um(core[2] - core[0])} x {um(core[3] - core[1])}",
         f"{um(core[0])}, {um(core[1])} to {um(core[2])}, {um(core[3])}"],
        ["Keep-out", f"{um(corner[2] - corner[0])} x {um(corner[3] - corner[1])}",
         f"{um(corner[0])}, {um(corner[1])} to {um(corner[2])}, {um(corner[3])}"],
    ]
    text = table("Outline (um)", ["Area", "Size", "Lower left to upper right"], rows, [20, 30, 50])
    blocked = ", ".join(layers) if layers else "no layer"
    text += [f"The keep-out is obstructed on {blocked} and "
             f"{'is' if placement else 'is not'} a placement blockage. The core margins are "
             f"{um(core[0] - die[0])} um on the west, {um(die[2] - core[2])} um on the east, "
             f"{um(core[1] - die[1])} um on the south and {um(die[3] - core[3])} um on the north.", ""]
    return text


def supply(layout, failures):
    rows = []
    pieces = []
    for name in SUPPLY_NETS:
        port = layout.block.findBTerm(name)
        boxes = [] if port is None else [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            failures.append(f"supply port {name} has no pin shape")
            continue
        by_layer = collections.defaultdict(list)
        for box in boxes:
            by_layer[box.getTechLayer().getName()].append(layout.box(box))
        for layer, shapes in sorted(by_layer.items()):
            vertical = [shape for shape in shapes if shape[3] - shape[1] > shape[2] - shape[0]]
            if len(vertical) != len(shapes):
                failures.append(f"{name} on {layer}: {len(shapes) - len(vertical)} shapes are not vertical straps")
            longest = max(shape[3] - shape[1] for shape in vertical)
            full = sorted((shape for shape in vertical if shape[3] - shape[1] >= 0.9 * longest), key=lambda s: s[0])
            short = sorted((shape for shape in vertical if shape[3] - shape[1] < 0.9 * longest),
                           key=lambda s: (s[0], s[1]))
            widths = sorted({round(shape[2] - shape[0], 3) for shape in vertical})
            steps = [round(right[0] - left[0], 3) for left, right in zip(full, full[1:])]
            pitch = statistics.mode(steps) if steps else 0.0
            spans = collections.Counter((round(shape[1], 2), round(shape[3], 2)) for shape in full)
            rows.append([f"``{name}``", layer, str(len(full)), " and ".join(um(width) for width in widths),
                         um(pitch), f"{um(full[0][0])} to {um(full[-1][0])}",
                         "; ".join(f"{um(low)} to {um(high)} ({count})" for (low, high), count in sorted(
                             spans.items(), key=lambda item: -item[1])), str(len(short))])
            pieces += [[f"``{name}``", layer, f"{um(shape[0])} to {um(shape[2])}", f"{um(shape[1])} to {um(shape[3])}"]
                       for shape in short]
    text = table("Supply pins, full-length straps (um)",
                 ["Net", "Layer", "Straps", "Width", "Pitch", "West edges, first to last", "Span in y (straps)",
                  "Short pieces"], rows, [8, 10, 7, 7, 7, 18, 33, 10])
    if pieces:
        text += table("Supply pins, short pieces (um)", ["Net", "Layer", "x", "y"], pieces, [15, 15, 35, 35])
    return text


def edge_of(layout, box):
    west, south, east, north = layout.die
    touching = [edge for edge, hit in (("west", box[0] <= west), ("south", box[1] <= south),
                                       ("east", box[2] >= east), ("north", box[3] >= north)) if hit]
    return touching[0] if len(touching) == 1 else None


def inside(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def bus_name(base, indices):
    if indices == [None]:
        return f"``{base}``"
    low, high = min(indices), max(indices)
    if sorted(indices) != list(range(low, high + 1)):
        return f"``{base}`` bits {', '.join(str(index) for index in sorted(indices))}"
    return f"``{base}[{high}:{low}]``" if high > low else f"``{base}[{low}]``"


def pins(layout, failures):
    corner = [layout.die[2] - KEEPOUT_UM, layout.die[3] - KEEPOUT_UM, layout.die[2], layout.die[3]]
    groups = collections.defaultdict(list)
    for port in layout.block.getBTerms():
        name = port.getName()
        if name in SUPPLY_NETS:
            continue
        boxes = [(box.getTechLayer().getName(), layout.box(box))
                 for pin in port.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if len(boxes) != 1:
            failures.append(f"port {name} has {len(boxes)} placed pin shapes, expected 1")
            continue
        layer, box = boxes[0]
        edge = edge_of(layout, box)
        if edge is None:
            failures.append(f"port {name} at {box} is not on exactly one edge of the die")
            continue
        if inside(box, corner):
            failures.append(f"port {name} at {box} is in the keep-out")
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        size = f"{um(box[2] - box[0])} x {um(box[3] - box[1])}"
        groups[(edge, base)].append({"index": index, "layer": layer, "along": along, "size": size,
                                     "direction": port.getIoType().lower()})

    text = []
    for edge in EDGES:
        rows = []
        here = sorted(((key, members) for key, members in groups.items() if key[0] == edge),
                      key=lambda item: min(member["along"] for member in item[1]))
        for (_, base), members in here:
            positions = sorted(member["along"] for member in members)
            steps = sorted(right - left for left, right in zip(positions, positions[1:]))
            rows.append([bus_name(base, [member["index"] for member in members]),
                         "/".join(sorted({member["direction"] for member in members})),
                         ", ".join(sorted({member["layer"] for member in members})),
                         " and ".join(sorted({member["size"] for member in members})),
                         span(positions), span(steps)])
        coordinate = "y" if edge in ("west", "east") else "x"
        if rows:
            text += table(f"Ports on the {edge} edge, from {'south to north' if coordinate == 'y' else 'west to east'}",
                          ["Port", "Direction", "Layer", "Pin (um)", f"Centre {coordinate} (um)", "Pitch (um)"],
                          rows, [26, 10, 10, 14, 24, 16])
    return text


def header(odb_path, run):
    return [".. Generated by scripts/pin_table.py from a database; do not edit.", "",
            f"Generated by ``scripts/pin_table.py`` from ``{odb_path}`` of run ``{run or 'not named'}``.", ""]


def main():
    options = arguments()
    if not pathlib.Path(options.odb).is_file():
        print(f"PINS FAIL: no database {options.odb}")
        return 1
    try:
        layout = Layout(options.odb)
    except ValueError as error:
        print(f"PINS FAIL: {error}")
        return 1

    failures = []
    parts = {"outline.rst": outline(layout, failures), "supply.rst": supply(layout, failures),
             "pins.rst": pins(layout, failures)}
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in parts.items():
        lines = header(options.odb, options.run) + text
        lines += [f"* FAIL {failure}" for failure in failures]
        (out / name).write_text("\n".join(lines).rstrip() + "\n")
        print(f"wrote {out / name}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PINS FAIL" if failures else "PINS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
