"""Holds a placed faenza_ocr database and the flow's settings to the floorplan and scan targets.

Run with openroad -python (or a Python that has the odb module):
    openroad -python -exit scripts/check_floorplan.py build/flow/3_3_detail_place.odb
"""

import collections
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent

UTILIZATION = 0.52
UTILIZATION_BELOW = 0.05
HALO_UM = 20.0
BUFFER_CHANNEL_UM = 100.0
KEEPOUT_UM = 150.0
CHAINS = 8
ROW_UM = 3.78

# name: (orientation, side its pins face)
MACROS = {
    "u_buffer0.u_macro": ("MX", "north"),
    "u_buffer1.u_macro": ("R0", "south"),
    "u_buffer2.u_macro": ("MX", "north"),
    "u_buffer3.u_macro": ("R0", "south"),
    "u_track0.u_macro": ("MX", "north"),
    "u_track1.u_macro": ("R0", "south"),
    "u_track2.u_macro": ("MX", "north"),
    "u_track3.u_macro": ("R0", "south"),
}

FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
SCAN_FLOPS = ("sg13g2_sdfrbp", "sg13g2_sdfrbpq", "sg13g2_sdfbbp")
LOCKUP = "sg13g2_dllrq_1"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def check(condition, message):
    (passed if condition else fail)(message)
    return condition


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"FAIL no database at {path}")
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.unit = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.unit

    def box(self, rect):
        return tuple(self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def check_utilization(layout, core):
    cells = macros = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        area = layout.um(master.getWidth()) * layout.um(master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.getName().startswith(FILL_PREFIXES):
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    print(f"     cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2")
    check(UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION,
          f"utilization {utilization:.3f} within {UTILIZATION - UTILIZATION_BELOW:.2f} to {UTILIZATION:.2f} "
          "(the tree and repair add the rest by routing)")


def check_keepout(layout, die):
    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])
    check(any(covers(layout.box(blockage.getBBox()), keepout, 0.01) and not blockage.isSoft()
              for blockage in layout.block.getBlockages()),
          "a hard placement blockage covers the keep-out")
    routing = [layer.getName() for layer in layout.db.getTech().getLayers() if layer.getType() == "ROUTING"]
    obstructed = {obstruction.getBBox().getTechLayer().getName()
                  for obstruction in layout.block.getObstructions()
                  if covers(layout.box(obstruction.getBBox()), keepout, 0.01)}
    check(set(routing) <= obstructed, f"routing obstructions over the keep-out on {', '.join(routing)}"
          + ("" if set(routing) <= obstructed else f" (missing {', '.join(sorted(set(routing) - obstructed))})"))
    inside = [inst.getName() for inst in layout.block.getInsts()
              if inst.isPlaced() and overlaps(layout.box(inst.getBBox()), keepout)]
    check(not inside, f"no instance in the keep-out{': ' + ', '.join(inside[:5]) if inside else ''}")
    rows = [row.getName() for row in layout.block.getRows() if overlaps(layout.box(row.getBBox()), keepout)]
    check(not rows, "no placement row in the keep-out")
    shapes = collections.Counter()
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(layout.box(shape), keepout):
                    shapes[net.getName()] += 1
        wire = net.getWire()
        if wire:
            for shape in wire.getGeometry():
                if overlaps(layout.box(shape), keepout):
                    shapes[net.getName()] += 1
    check(not shapes, f"no wire in the keep-out{': ' + str(dict(shapes)) if shapes else ''}")
    pins = [bterm.getName() for bterm in layout.block.getBTerms()
            for bpin in bterm.getBPins() for shape in bpin.getBoxes() if overlaps(layout.box(shape), keepout)]
    check(not pins, f"no port in the keep-out{': ' + ', '.join(pins[:5]) if pins else ''}")


def pin_side(layout, inst):
    """The macro edge nearest to its signal pins."""
    box = layout.box(inst.getBBox())
    ys = [layout.um((iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2)
          for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    if not ys:
        return None
    mean = sum(ys) / len(ys)
    return "north" if mean > (box[1] + box[3]) / 2 else "south"


def check_macros(layout, core):
    boxes = {}
    for name, (orientation, facing) in MACROS.items():
        inst = layout.block.findInst(name)
        if not check(inst is not None, f"{name} present"):
            continue
        box = boxes[name] = layout.box(inst.getBBox())
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed ({inst.getPlacementStatus()})")
        check(inst.getOrient() == orientation, f"{name} orientation {inst.getOrient()}, planned {orientation}")
        side = pin_side(layout, inst)
        check(side == facing, f"{name} pins face {side}, planned {facing}")
        halo = (core[0] + HALO_UM, core[1] + HALO_UM, core[2] - HALO_UM, core[3] - HALO_UM)
        check(covers(halo, box, 0.001), f"{name} inside the core with its {HALO_UM:.0f} um halo "
              f"({box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f})")
        grid = layout.db.getTech().getManufacturingGrid()
        check(all(value % grid == 0 for value in (inst.getBBox().xMin(), inst.getBBox().yMin())),
              f"{name} on the manufacturing grid")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    check(not clashes, f"macros overlap nothing{': ' + str(clashes) if clashes else ''}")
    if len(boxes) < len(MACROS):
        return

    # Pairs and columns
    def near(value, target, slack):
        return abs(value - target) <= slack

    for low, high in (("u_buffer0", "u_buffer1"), ("u_buffer2", "u_buffer3")):
        gap = boxes[f"{high}.u_macro"][1] - boxes[f"{low}.u_macro"][3]
        check(near(gap, BUFFER_CHANNEL_UM, ROW_UM), f"{low} and {high} face a {gap:.1f} um channel "
              f"(planned {BUFFER_CHANNEL_UM:.0f})")
    for name in ("u_buffer0", "u_buffer1", "u_buffer2", "u_buffer3"):
        check(near(boxes[f"{name}.u_macro"][0], core[0] + HALO_UM, 0.5), f"{name} on the west edge")
    for name in ("u_buffer0", "u_track0"):
        check(near(boxes[f"{name}.u_macro"][1], core[1] + HALO_UM, ROW_UM), f"{name} on the south edge")
    for name in ("u_buffer3", "u_track3"):
        check(near(boxes[f"{name}.u_macro"][3], core[3] - HALO_UM, ROW_UM), f"{name} on the north edge")
    for i in range(4):
        east_gap = core[2] - boxes[f"u_track{i}.u_macro"][2]
        check(near(east_gap, KEEPOUT_UM + HALO_UM, 0.5), f"u_track{i} {east_gap:.1f} um from the east edge "
              f"(keep-out {KEEPOUT_UM:.0f} plus halo)")
    check(boxes["u_track0.u_macro"][3] < boxes["u_track1.u_macro"][1] < boxes["u_track2.u_macro"][1]
          < boxes["u_track3.u_macro"][1], "track memories TR0 to TR3 from south to north")


def port_box(layout, bterm):
    shapes = [layout.box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not shapes:
        return None
    return (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes), max(s[3] for s in shapes))


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_ports(layout, die):
    macros = {name: layout.box(layout.block.findInst(name).getBBox()) for name in MACROS
              if layout.block.findInst(name)}
    groups = [
        (r"lane_(clk|rst_n|data|ctrl)[01](\[\d+\])?$", "west", "u_buffer0.u_macro", "u_buffer1.u_macro"),
        (r"lane_(clk|rst_n|data|ctrl)[23](\[\d+\])?$", "west", "u_buffer2.u_macro", "u_buffer3.u_macro"),
        (r"core_(clk|rst_n)$", "north", None, None),
        (r"(aud_|pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)", "south", None, None),
        (r"(scan_|test_mode)", "east", None, None),
    ]
    seen = set()
    for pattern, edge, below, above in groups:
        wrong = []
        for bterm in layout.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND") or not re.match(pattern, name):
                continue
            seen.add(name)
            box = port_box(layout, bterm)
            if box is None or edge_of(box, die) != edge:
                wrong.append(name)
            elif below and not macros[below][3] <= box[1] and box[3] <= macros[above][1]:
                wrong.append(name)
            elif edge == "south" and "u_track0.u_macro" in macros and not (
                    macros["u_buffer0.u_macro"][2] <= box[0] and box[2] <= macros["u_track0.u_macro"][0]):
                wrong.append(name)
            elif pattern.startswith("core_") and "u_track3.u_macro" in macros and not (
                    macros["u_buffer3.u_macro"][2] <= box[0] and box[2] <= macros["u_track3.u_macro"][0]):
                wrong.append(name)
        where = f" between {below.split('.')[0]} and {above.split('.')[0]}" if below else ""
        check(not wrong, f"ports /{pattern}/ on the {edge} edge{where}{': ' + ', '.join(wrong[:6]) if wrong else ''}")
    signals = {bterm.getName() for bterm in layout.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    check(not signals - seen, f"every port has a planned side{': ' + ', '.join(sorted(signals - seen)) if signals - seen else ''}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def reach(net):
    """The input pins and ports that a net reaches through buffers that repair or buffer_ports added."""
    pins, ports, pending = [], [], [net]
    while pending:
        net = pending.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in loads(net):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(BUFFERS):
                pending.append(inst.findITerm("X").getNet())
            else:
                pins.append(iterm)
    return pins, ports


def clock_domain(net):
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_mux2"):
            net = inst.findITerm("A0").getNet()
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def is_first_stage(inst):
    """A flop whose Q feeds only the D input of one other flop: a synchronizer stage."""
    q = inst.findITerm("Q").getNet()
    if q is None or q.getBTerms():
        return False
    sinks = loads(q)
    return len(sinks) == 1 and sinks[0].getMTerm().getName() == "D" and sinks[0].getInst().getMaster().getName().startswith(SCAN_FLOPS)


def is_spare(inst):
    """A spare: named so, every input on a tie cell, every output open."""
    if not re.match(r"spare_g\d+_", inst.getName()):
        return False
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isInputSignal():
            drivers = [other for other in (net.getITerms() if net else []) if other.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                return False
        elif net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            return False
    return True


def check_scan(layout):
    block = layout.block
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOPS)]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName()) and not is_spare(inst)]
    check(not plain, f"every flop is a scan flop, spares aside{': ' + ', '.join(plain[:5]) if plain else ''}")
    enable = block.findBTerm("scan_en")
    enabled = set()
    if enable and enable.getNet():
        pending = [enable.getNet()]
        while pending:
            net = pending.pop()
            for iterm in loads(net):
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith(BUFFERS):
                    pending.append(inst.findITerm("X").getNet())
                elif iterm.getMTerm().getName() == "SCE":
                    enabled.add(inst.getName())
    loose = [inst.getName() for inst in flops if inst.getName() not in enabled]
    check(not loose, f"scan_en reaches every SCE pin{' (' + str(len(loose)) + ' missed)' if loose else ''}")

    on_chain = set()
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if not check(port is not None and port.getNet() is not None, f"scan_in[{index}] present"):
            continue
        net = port.getNet()
        length = lockups = 0
        previous_domain = None
        last = None
        ended = False
        for _ in range(len(flops) + 64):
            pins, ports = reach(net)
            next_flop = [iterm for iterm in pins if iterm.getMTerm().getName() == "SCD"]
            latch = [iterm for iterm in pins if iterm.getInst().getMaster().getName() == LOCKUP
                     and iterm.getMTerm().getName() == "D"]
            if latch:
                lockups += 1
                net = latch[0].getInst().findITerm("Q").getNet()
                previous_domain = None
                continue
            if not next_flop:
                ended = f"scan_out[{index}]" in ports
                break
            if len(next_flop) > 1:
                fail(f"chain {index} forks at {last.getName() if last else 'its scan input'}")
            inst = next_flop[0].getInst()
            domain = clock_domain(inst.findITerm("CLK").getNet())
            if previous_domain is not None and domain != previous_domain:
                fail(f"chain {index} passes from {previous_domain} to {domain} at {inst.getName()} without a lockup latch")
            previous_domain = domain
            on_chain.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        check(ended, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]")
        check(last is None or not is_first_stage(last), f"chain {index} does not end on a synchronizer's first stage")
        print(f"     chain {index}: {length} flops, {lockups} lockup latches")
        lengths.append(length)
    missing = len(flops) - len(on_chain)
    check(missing == 0, f"every scan flop is on a chain ({len(on_chain)} of {len(flops)})")
    if lengths:
        check(max(lengths) - min(lengths) <= max(4, 0.01 * max(lengths)),
              f"chains balanced ({min(lengths)} to {max(lengths)} flops)")


def check_layers(layout):
    limits = (ROOT / "signoff" / "faenza_ocr.limits.toml").read_text()
    top = re.search(r'^top_layer\s*=\s*"(\w+)"', limits, re.M).group(1)
    supply = re.search(r'^top_supply_layer\s*=\s*"(\w+)"', limits, re.M).group(1)
    settings = "\n".join(path.read_text() for path in sorted((ROOT / "flow").glob("*.tcl")))
    layers = set(re.findall(r"set_routing_layers -signal Metal\d-(\w+)", settings))
    check(layers == {top}, f"the flow routes signals up to {', '.join(sorted(layers)) or 'nothing'}, limit {top}")
    order = [layer.getName() for layer in layout.db.getTech().getLayers() if layer.getType() == "ROUTING"]
    above = set(order[order.index(top) + 1:])
    above_supply = set(order[order.index(supply) + 1:])
    high = collections.Counter()
    for net in layout.block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in (above_supply if power else above):
                    high[net.getName()] += 1
        wire = net.getWire()
        if wire and not power:
            for shape in wire.getGeometry():
                if not shape.isVia() and shape.getTechLayer().getName() in above:
                    high[net.getName()] += 1
    for bterm in layout.block.getBTerms():
        power = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getName() in (above_supply if power else above):
                    high[bterm.getName()] += 1
    check(not high, f"nothing above {top} (signals) or {supply} (supplies){': ' + str(dict(high)) if high else ''}")
    for name in ("VDD", "VSS"):
        bterm = layout.block.findBTerm(name)
        pin_layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()} if bterm else set()
        check(pin_layers == {supply}, f"{name} block pins on {', '.join(sorted(pin_layers)) or 'nothing'}, planned {supply}")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_floorplan.py PLACED.odb")
    layout = Layout(sys.argv[1])
    die = layout.box(layout.block.getDieArea())
    core = layout.box(layout.block.getCoreArea())
    print(f"     die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    check(1.35 <= (die[2] - die[0]) / (die[3] - die[1]) <= 1.45, "outline landscape 1.4:1")
    check_utilization(layout, core)
    check_keepout(layout, die)
    check_macros(layout, core)
    check_ports(layout, die)
    check_scan(layout)
    check_layers(layout)
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
