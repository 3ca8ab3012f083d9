"""Tie cells of a faenza_ocr database: count, fanout and reach to their loads."""

import argparse
import collections
import pathlib
import sys

import odb

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
SUPPLY_TYPES = ("POWER", "GROUND")
HISTOGRAM_TOP = 8
LISTED = 20


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--max-ties", type=int, default=2000, help="most tie cells")
    parser.add_argument("--max-fanout", type=int, default=8, help="most loads on one tie cell")
    parser.add_argument("--max-distance", type=float, default=60.0,
                        help="longest Manhattan distance from a tie output to a load pin, um")
    parser.add_argument("--rst", help="reStructuredText table for the documents")
    parser.add_argument("--run", help="name of the run that made the database")
    return parser.parse_args()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in SUPPLY_TYPES]


class TieNet:
    def __init__(self, tie, output, net):
        self.tie = tie
        self.output = output
        self.net = net
        self.loads = []
        self.distance = None
        self.farthest = None
        self.routed = None


def tie_nets(block, counts, problems):
    """One record per net driven by a tie cell, with its loads; broken nets go to problems."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in TIE_MASTERS:
            continue
        counts[master] += 1
        outputs = [iterm for iterm in signal_pins(inst) if iterm.getMTerm().getIoType() == "OUTPUT"]
        if len(outputs) != 1:
            problems.append(f"tie cell {inst.getName()} ({master}) has {len(outputs)} output pins, expected 1")
            continue
        net = outputs[0].getNet()
        if net is None:
            problems.append(f"tie cell {inst.getName()} ({master}) has no load: output unconnected")
            continue
        if net.getName() in found:
            continue
        found[net.getName()] = TieNet(inst, outputs[0], net)

    for record in found.values():
        net = record.net
        if net.getSigType() in SUPPLY_TYPES or net.isSpecial():
            problems.append(f"net {net.getName()} of tie cell {record.tie.getName()} is a supply or special net")
            continue
        for port in net.getBTerms():
            problems.append(f"net {net.getName()} of tie cell {record.tie.getName()} reaches port {port.getName()}")
        for iterm in net.getITerms():
            if iterm.getMTerm().getSigType() in SUPPLY_TYPES:
                problems.append(f"net {net.getName()} of tie cell {record.tie.getName()} "
                                f"reaches supply pin {pin_name(iterm)}")
                continue
            direction = iterm.getMTerm().getIoType()
            if iterm.getId() == record.output.getId():
                continue
            if direction == "INPUT":
                record.loads.append(iterm)
            elif iterm.getInst().getMaster().getName() in TIE_MASTERS:
                problems.append(f"net {net.getName()} has a second tie output {pin_name(iterm)} "
                                f"besides {pin_name(record.output)}")
            else:
                problems.append(f"net {net.getName()} of tie cell {record.tie.getName()} "
                                f"has another driver or a non-input pin: {pin_name(iterm)} ({direction})")
        if not record.loads:
            problems.append(f"tie cell {record.tie.getName()} has no load on net {net.getName()}")
    return list(found.values())


def measure(record, micron, problems):
    unplaced = [inst.getName() for inst in [record.tie] + [load.getInst() for load in record.loads]
                if not inst.isPlaced()]
    if unplaced:
        problems.append(f"net {record.net.getName()}: {', '.join(unplaced)} not placed, distance not measured")
        return
    source_x, source_y = centre(record.output.getBBox())
    for load in record.loads:
        load_x, load_y = centre(load.getBBox())
        distance = (abs(load_x - source_x) + abs(load_y - source_y)) / micron
        if record.distance is None or distance > record.distance:
            record.distance, record.farthest = distance, load
    wire = record.net.getWire()
    if wire is not None:
        record.routed = wire.getLength() / micron


def number(value):
    return f"{value:,}"


def plural(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


def rst_table(title, header, rows, widths):
    text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text + [""]


def main():
    options = arguments()
    if not pathlib.Path(options.odb).is_file():
        print(f"TIES FAIL: no database {options.odb}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"TIES FAIL: no design in {options.odb}")
        return 1
    micron = block.getDbUnitsPerMicron()

    # Tie nets
    counts = collections.Counter()
    problems = []
    records = tie_nets(block, counts, problems)
    for record in records:
        if record.loads:
            measure(record, micron, problems)
    ties = sum(counts.values())
    loaded = [record for record in records if record.loads]
    pins = sum(len(record.loads) for record in loaded)
    fanouts = collections.Counter(len(record.loads) for record in loaded)
    measured = [record for record in loaded if record.distance is not None]
    routed = [record for record in loaded if record.routed is not None]
    farthest = max(measured, key=lambda record: record.distance, default=None)
    longest = max(routed, key=lambda record: record.routed, default=None)

    # Figures
    by_master = ", ".join(f"{master} {number(counts[master])}" for master in TIE_MASTERS)
    print(f"database      {options.odb}")
    print(f"tie cells     {number(ties)} ({by_master})")
    print(f"tie nets      {number(len(records))}, {number(len(loaded))} with loads")
    print(f"tied pins     {number(pins)}")
    top = max(HISTOGRAM_TOP, options.max_fanout)
    histogram = [(str(fanout), fanouts[fanout]) for fanout in range(1, top + 1)]
    over = sum(count for fanout, count in fanouts.items() if fanout > top)
    if over:
        histogram.append((f">{top}", over))
    if loaded:
        print(f"fanout        largest {max(fanouts)}, mean {pins / len(loaded):.2f} loads per tie cell")
        for label, count in histogram:
            print(f"  {label:>3} {number(count):>8}")
    if farthest is not None:
        print(f"distance      longest {farthest.distance:.2f} um, net {farthest.net.getName()} from "
              f"{pin_name(farthest.output)} to {pin_name(farthest.farthest)} "
              f"(Manhattan, pin centres)")
    if longest is not None:
        print(f"routed        longest {longest.routed:.2f} um, net {longest.net.getName()} of "
              f"{longest.tie.getName()}; {number(len(routed))} of {number(len(loaded))} tie nets routed")
    else:
        print(f"routed        none of {number(len(loaded))} tie nets routed")

    # Limits
    failures = []
    if ties == 0:
        failures.append(f"no {' or '.join(TIE_MASTERS)} instance")
    elif not measured:
        failures.append("no tie net could be measured")
    if ties > options.max_ties:
        failures.append(f"{plural(ties, 'tie cell')}, more than --max-ties {number(options.max_ties)}")
    wide = sorted((record for record in loaded if len(record.loads) > options.max_fanout),
                  key=lambda record: -len(record.loads))
    if wide:
        failures.append(f"{plural(len(wide), 'tie cell')} over --max-fanout {options.max_fanout}, "
                        f"most {len(wide[0].loads)} loads on net {wide[0].net.getName()}")
    far = [record for record in measured if record.distance > options.max_distance]
    if far:
        failures.append(f"{plural(len(far), 'tie net')} over --max-distance {options.max_distance:g} um, "
                        f"longest {farthest.distance:.2f} um on net {farthest.net.getName()}")
    if problems:
        failures.append(f"{plural(len(problems), 'tie problem')}: a tie net holds one tie output and only input pins")

    for problem in problems[:LISTED]:
        print(f"  {problem}")
    if len(problems) > LISTED:
        print(f"  and {number(len(problems) - LISTED)} more")

    # Table for the documents
    if options.rst:
        rows = [["Tie cells", f"{number(ties)} ({by_master})", f"at most {number(options.max_ties)}"],
                ["Tied pins", number(pins), "none"],
                ["Largest fanout", str(max(fanouts)) if fanouts else "none", f"at most {options.max_fanout}"],
                ["Longest tie net, Manhattan from output to load (um)",
                 f"{farthest.distance:.2f}, ``{farthest.net.getName()}``" if farthest else "not measured",
                 f"at most {options.max_distance:g}"],
                ["Longest tie net, routed (um)",
                 f"{longest.routed:.2f}, ``{longest.net.getName()}``" if longest else "not routed", "none"]]
        text = [f".. Generated by scripts/tie_report.py from {options.odb} of run "
                f"{options.run or 'not named'}; do not edit.", ""]
        text += rst_table("Tie cells", ["Figure", "Value", "Limit"], rows, [50, 35, 15])
        text += rst_table("Tie cells by fanout", ["Loads", "Tie cells"],
                          [[label, number(count)] for label, count in histogram], [50, 50])
        text += [f"* FAIL {failure}" for failure in failures]
        path = pathlib.Path(options.rst)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(text).rstrip() + "\n")
        print(f"wrote {path}")

    for failure in failures:
        print(f"TIES FAIL: {failure}")
    if failures:
        return 1
    print(f"TIES PASS: {number(ties)} tie cells for {number(pins)} pins, fanout at most {max(fanouts)}, "
          f"reach at most {farthest.distance:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
