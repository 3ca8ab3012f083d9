"""Spare cell groups of a faenza_ocr database: make-up, area, reach and tie-off."""

import argparse
import collections
import math
import pathlib
import re
import sys

import odb

SPARE_PREFIX = "spare"
SPARE_NAME = re.compile(r"(spare_g\d+)_[a-z][a-z0-9]*\d", re.IGNORECASE)
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
SUPPLY_TYPES = ("POWER", "GROUND")

# odb keeps a DEF FIXED placement as FIRM or LOCKED and has no status of that name.
HELD_STATUSES = ("FIRM", "LOCKED")
FLOP_MARK = "df"
RESET_MARK = "SET"
LISTED = 20


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--max-distance", type=float, default=150.0,
                        help="longest Manhattan distance from a standard cell to the nearest spare group, um")
    parser.add_argument("--min-area-pct", type=float, default=2.5, help="least spare area, percent of standard cells")
    parser.add_argument("--max-area-pct", type=float, default=3.5, help="most spare area, percent of standard cells")
    parser.add_argument("--rst", help="reStructuredText table for the documents")
    parser.add_argument("--run", help="name of the run that made the database")
    parser.add_argument("--boxes", help="file for the group outlines, one 'x0 y0 x1 y1' line in um each")
    parser.add_argument("--allow-used", action="store_true",
                        help="spares whose outputs drive logic (a metal-only ECO) are listed, not failed")
    parser.add_argument("--used-rst", help="reStructuredText table of the used spares and their nets")
    return parser.parse_args()


def number(value):
    return f"{value:,}"


def plural(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


def area_of(master, micron):
    return master.getWidth() * master.getHeight() / micron ** 2


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def tie_driver(net):
    """The tie master driving a net, or None when the net has any other driver or reaches a port."""
    if net is None or net.getBTerms():
        return None
    drivers = [iterm for iterm in net.getITerms()
               if iterm.getMTerm().getSigType() not in SUPPLY_TYPES and iterm.getMTerm().getIoType() != "INPUT"]
    if len(drivers) != 1:
        return None
    master = drivers[0].getInst().getMaster().getName()
    return master if master in TIE_MASTERS else None


class Cells:
    def __init__(self, block, problems):
        self.micron = block.getDbUnitsPerMicron()
        self.groups = collections.defaultdict(list)
        self.others = []
        self.unplaced = []
        self.fill = collections.Counter()
        self.area = 0.0
        self.spare_area = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            if master.getName().startswith(FILL_PREFIXES):
                self.fill[master.getName()] += 1
                continue
            name = inst.getName()
            if inst.isPlaced():
                self.area += area_of(master, self.micron)
            if name.lower().startswith(SPARE_PREFIX):
                found = SPARE_NAME.fullmatch(name)
                if found is None:
                    problems.append(f"{name}: name not of the form spare_gNNN_<kind><index>")
                    continue
                self.groups[found.group(1)].append(inst)
                if inst.isPlaced():
                    self.spare_area += area_of(master, self.micron)
            elif inst.isPlaced():
                self.others.append(inst)
            else:
                self.unplaced.append(name)


def in_use(inst):
    """True when an output of the spare reaches another pin or a port."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getIoType() == "OUTPUT" and net is not None:
            if net.getBTerms() or any(other.getId() != iterm.getId() for other in net.getITerms()):
                return True
    return False


def connections(inst):
    return ", ".join(f"{iterm.getMTerm().getName()}={iterm.getNet().getName()}" for iterm in inst.getITerms()
                     if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in SUPPLY_TYPES)


def check_spare(inst, tied_by, problems):
    name = inst.getName()
    master = inst.getMaster().getName()

    # Placement and dont-touch
    status = inst.getPlacementStatus()
    if status not in HELD_STATUSES:
        problems.append(f"{name}: placement {status}, not FIXED ({' or '.join(HELD_STATUSES)} in odb)")
    if not inst.isDoNotTouch():
        problems.append(f"{name}: not dont-touch")

    # Pins
    flop = FLOP_MARK in master.lower()
    clocks = resets = 0
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in SUPPLY_TYPES:
            continue
        direction = mterm.getIoType()
        net = iterm.getNet()
        if direction == "INPUT":
            clock = mterm.getSigType() == "CLOCK" or mterm.getName().upper() in ("CLK", "CK")
            reset = RESET_MARK in mterm.getName().upper()
            clocks += clock
            resets += reset
            tie = tie_driver(net)
            tied_by[tie or "not tied"] += 1
            if tie is None:
                role = "flop clock " if flop and clock else "flop reset " if flop and reset else "input "
                where = f"net {net.getName()}, not driven by a tie cell alone" if net else "unconnected"
                problems.append(f"{name}: {role}{pin_name(iterm)} not tied ({where})")
        elif direction == "OUTPUT":
            others = [] if net is None else [port.getName() for port in net.getBTerms()] + [
                pin_name(other) for other in net.getITerms() if other.getId() != iterm.getId()]
            if others:
                problems.append(f"{name}: output {pin_name(iterm)} drives net {net.getName()}, "
                                f"which also reaches {others[0]}" +
                                (f" and {plural(len(others) - 1, 'other pin')}" if len(others) > 1 else ""))
        else:
            problems.append(f"{name}: pin {pin_name(iterm)} is {direction}, not checked")
    if flop and not clocks:
        problems.append(f"{name}: flop {master} with no clock pin found")
    if flop and not resets:
        problems.append(f"{name}: flop {master} with no reset pin found")


def bounding_box(insts):
    boxes = [inst.getBBox() for inst in insts]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


class GroupGrid:
    """Group boxes entered in every bucket they cover, searched ring by ring outwards from a point."""

    def __init__(self, boxes, core_area):
        self.boxes = boxes
        self.size = max(1.0, math.sqrt(core_area / len(boxes)))
        self.buckets = collections.defaultdict(list)
        for index, box in enumerate(boxes):
            west, south = self.bucket(box[0], box[1])
            east, north = self.bucket(box[2], box[3])
            for column in range(west, east + 1):
                for row in range(south, north + 1):
                    self.buckets[column, row].append(index)
        self.columns = [column for column, _ in self.buckets]
        self.rows = [row for _, row in self.buckets]

    def bucket(self, x, y):
        return math.floor(x / self.size), math.floor(y / self.size)

    def ring(self, column, row, step):
        if step == 0:
            yield column, row
            return
        for across in range(column - step, column + step + 1):
            yield across, row - step
            yield across, row + step
        for up in range(row - step + 1, row + step):
            yield column - step, up
            yield column + step, up

    def nearest(self, x, y):
        column, row = self.bucket(x, y)
        last = max(abs(column - min(self.columns)), abs(column - max(self.columns)),
                   abs(row - min(self.rows)), abs(row - max(self.rows)))
        best, best_index = math.inf, None
        for step in range(last + 1):
            for key in self.ring(column, row, step):
                for index in self.buckets.get(key, ()):
                    box = self.boxes[index]
                    distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                    if distance < best:
                        best, best_index = distance, index

            # A box not met by now lies wholly outside the buckets searched, at least step * size away.
            if best <= step * self.size:
                break
        return best, best_index


def rst_table(title, header, rows, widths):
    text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text + [""]


def main():
    options = arguments()
    if not pathlib.Path(options.odb).is_file():
        print(f"SPARES FAIL: no database {options.odb}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"SPARES FAIL: no design in {options.odb}")
        return 1
    micron = block.getDbUnitsPerMicron()
    problems = []
    cells = Cells(block, problems)
    groups = dict(sorted(cells.groups.items()))
    spares = [inst for members in groups.values() for inst in members]

    # Spare cells one by one; with --allow-used, the rewired ones are listed instead
    tied_by = collections.Counter()
    used = [inst for inst in spares if options.allow_used and in_use(inst)]
    used_names = {inst.getName() for inst in used}
    for inst in spares:
        if inst.getName() not in used_names:
            check_spare(inst, tied_by, problems)

    # Make-up of the groups
    makeups = {group: collections.Counter(inst.getMaster().getName() for inst in members)
               for group, members in groups.items()}
    usual = collections.Counter(tuple(sorted(makeup.items())) for makeup in makeups.values())
    common = dict(usual.most_common(1)[0][0]) if usual else {}
    odd = [group for group, makeup in makeups.items() if makeup != common]
    masters = sorted({master for makeup in makeups.values() for master in makeup})

    # Reach of the groups
    farthest = farthest_cell = farthest_group = None
    placed_spares = [inst for inst in spares if inst.isPlaced()]
    if len(placed_spares) != len(spares):
        problems.append(f"{plural(len(spares) - len(placed_spares), 'spare cell')} not placed, "
                        f"left out of the group boxes")
    placed_groups = {group: [inst for inst in members if inst.isPlaced()] for group, members in groups.items()}
    placed_groups = {group: members for group, members in placed_groups.items() if members}
    boxes = [bounding_box(members) for members in placed_groups.values()]
    core = block.getCoreArea()
    if boxes and cells.others:
        grid = GroupGrid(boxes, core.dx() * core.dy())
        names = list(placed_groups)
        for inst in cells.others:
            box = inst.getBBox()
            distance, index = grid.nearest((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            if farthest is None or distance > farthest:
                farthest, farthest_cell, farthest_group = distance, inst.getName(), names[index]
        farthest /= micron
    unused_cover = None
    if used and cells.others:
        free = {group: members for group, members in placed_groups.items()
                if not any(inst.getName() in used_names for inst in members)}
        if free:
            free_grid = GroupGrid([bounding_box(members) for members in free.values()], core.dx() * core.dy())
            free_names = list(free)
            worst = None
            for inst in cells.others:
                box = inst.getBBox()
                distance, index = free_grid.nearest((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
                if worst is None or distance > worst[0]:
                    worst = (distance, inst.getName(), free_names[index])
            unused_cover = (worst[0] / micron, worst[1], worst[2], len(free))
    widest = max(((box[2] - box[0] + box[3] - box[1]) / micron, group)
                 for box, group in zip(boxes, placed_groups)) if boxes else None
    share = 100.0 * cells.spare_area / cells.area if cells.area > 0 else None
    if options.boxes:
        pathlib.Path(options.boxes).write_text("".join(
            " ".join(f"{value / micron:.2f}" for value in box) + "\n" for box in boxes))

    # Figures
    fill = ", ".join(f"{master} {number(count)}" for master, count in sorted(cells.fill.items())) or "none present"
    print(f"database      {options.odb}")
    print(f"groups        {number(len(groups))}, {number(len(spares))} spare cells")
    if groups:
        print("make-up       " + ", ".join(f"{common[master]} {master}" for master in sorted(common)) +
              f" (most common, {usual.most_common(1)[0][1]} groups)")
        if odd:
            listed = ", ".join(f"{group} ({sum(makeups[group].values())} cells)" for group in odd[:LISTED])
            print(f"              not the same in every group: {len(odd)} differ: {listed}")
        else:
            print("              the same in every group")
    print(f"spare area    {cells.spare_area:,.1f} um2 (spare_gNNN cells, their tie cells not included), "
          + (f"{share:.2f}% of the standard-cell area {cells.area:,.0f} um2" if share is not None
             else "no standard-cell area"))
    print("              standard-cell area: placed instances other than macros and fill; spare and tie cells")
    print(f"              counted, fill is masters named {' or '.join(name + '*' for name in FILL_PREFIXES)} ({fill})")
    if farthest is not None:
        print(f"farthest cell {farthest:.2f} um from a spare group, {farthest_cell} to {farthest_group} "
              f"(Manhattan from the cell centre to the group box, {number(len(cells.others))} cells)")
    if widest is not None:
        print(f"widest group  {widest[1]}, box width plus height {widest[0]:.2f} um")
    if used:
        used_area = sum(area_of(inst.getMaster(), micron) for inst in used)
        print(f"used spares   {len(used)} cells in {len({SPARE_NAME.fullmatch(i.getName()).group(1) for i in used})} "
              f"groups, {used_area:,.1f} um2; free spare area "
              f"{100.0 * (cells.spare_area - used_area) / cells.area:.2f}% of the standard-cell area")
        for inst in sorted(used, key=lambda inst: inst.getName()):
            print(f"  used {inst.getName()} ({inst.getMaster().getName()}): {connections(inst)}")
        if unused_cover is not None:
            print(f"unused cover  {unused_cover[0]:.2f} um from {unused_cover[1]} to the nearest of the "
                  f"{unused_cover[3]} groups with no used cell, {unused_cover[2]} (reported, not judged)")
    if spares:
        print(f"spare inputs  {number(sum(tied_by.values()))}: " +
              ", ".join(f"{tie} {number(count)}" for tie, count in sorted(tied_by.items())))

    # Limits
    failures = []
    if not groups:
        failures.append("no spare group: no instance named spare_gNNN_<kind><index>")
    if cells.unplaced:
        failures.append(f"{plural(len(cells.unplaced), 'standard cell')} not placed, reach not measured for "
                        f"them, first {cells.unplaced[0]}")
    if groups and not cells.others:
        failures.append("no placed standard cell besides the spares, reach not measured")
    if groups and farthest is None and cells.others:
        failures.append("no placed spare group, reach not measured")
    if farthest is not None and farthest > options.max_distance:
        failures.append(f"{farthest_cell} is {farthest:.2f} um from the nearest spare group {farthest_group}, "
                        f"more than --max-distance {options.max_distance:g} um")
    if share is None:
        failures.append("no standard-cell area")
    elif not options.min_area_pct <= share <= options.max_area_pct:
        failures.append(f"spare area {share:.2f}% outside --min-area-pct {options.min_area_pct:g} to "
                        f"--max-area-pct {options.max_area_pct:g}")
    if problems:
        failures.append(f"{plural(len(problems), 'spare cell problem')}: placement, dont-touch, tie-off or naming")

    for problem in problems[:LISTED]:
        print(f"  {problem}")
    if len(problems) > LISTED:
        print(f"  and {number(len(problems) - LISTED)} more")

    # Table for the documents
    if options.rst:
        rows = []
        for master in masters:
            per_group = sorted({makeup.get(master, 0) for makeup in makeups.values()})
            total = sum(makeup.get(master, 0) for makeup in makeups.values())
            each = str(per_group[0]) if len(per_group) == 1 else f"{per_group[0]} to {per_group[-1]}"
            area = total * area_of(database.findMaster(master), micron)
            rows.append([f"``{master}``", each, number(total), f"{area:,.1f}"])
        each = "none" if not groups else "varies" if odd else str(len(spares) // len(groups))
        rows.append(["All", each, number(len(spares)), f"{cells.spare_area:,.1f}"])
        figures = [["Spare groups", number(len(groups)), "at least 1"],
                   ["Same make-up in every group", "yes" if groups and not odd else "no", "none"],
                   ["Spare area (um2)", f"{cells.spare_area:,.1f}", "none"],
                   ["Standard-cell area, spare and tie cells included (um2)", f"{cells.area:,.0f}", "none"],
                   ["Spare share of the standard-cell area (%)", f"{share:.2f}" if share is not None else "none",
                    f"{options.min_area_pct:g} to {options.max_area_pct:g}"],
                   ["Farthest standard cell from a spare group (um)",
                    f"{farthest:.2f}, ``{farthest_cell}`` to ``{farthest_group}``" if farthest is not None
                    else "not measured", f"at most {options.max_distance:g}"]]
        text = [f".. Generated by scripts/spare_report.py from {options.odb} of run "
                f"{options.run or 'not named'}; do not edit.", ""]
        text += rst_table("Spare cells by master", ["Master", "Per group", "Total", "Area (um2)"], rows,
                          [40, 20, 20, 20])
        text += rst_table("Spare cells", ["Figure", "Value", "Limit"], figures, [50, 35, 15])
        text += [f"* FAIL {failure}" for failure in failures]
        path = pathlib.Path(options.rst)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(text).rstrip() + "\n")
        print(f"wrote {path}")

    if options.used_rst:
        rows = [[f"``{inst.getName()}``", f"``{inst.getMaster().getName()}``",
                 ", ".join(f"{iterm.getMTerm().getName()} ``{iterm.getNet().getName()}``"
                           for iterm in sorted(inst.getITerms(), key=lambda iterm: iterm.getMTerm().getName())
                           if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in SUPPLY_TYPES)]
                for inst in sorted(used, key=lambda inst: inst.getName())]
        text = [f".. Generated by scripts/spare_report.py from {options.odb} of run "
                f"{options.run or 'not named'}; do not edit.", ""]
        text += rst_table("Spare cells in use", ["Cell", "Master", "Pins and nets"], rows, [25, 20, 55])
        path = pathlib.Path(options.used_rst)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(text).rstrip() + "\n")
        print(f"wrote {path}")

    for failure in failures:
        print(f"SPARES FAIL: {failure}")
    if failures:
        return 1
    print(f"SPARES PASS: {number(len(groups))} groups, {share:.2f}% of the standard-cell area, "
          f"every cell within {farthest:.2f} um of a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
