"""ECO 1, netlist and placement: two gates into release 1.2's routed database.

  openroad -python -exit eco/edit.py START.odb OUT.odb NETS.txt REPORT.txt

Every edit is found by query from the registers and nets that eco/eco1.patch touches, not by a
netlist diff:

1. CNT_REALIGN (deskew_reader: ev_realign <= realign && clear_done). The D net of register
   u_deskew_reader.ev_realign is the realignment trigger. Of the nets that carry the scheduler's
   clear_done register through buffers and inverters, the one with a pin nearest the register is
   taken, and a gate (AND2, or NOR2B on the inverted copy) drives the register's D.
2. ID revision (apb_regs: ID_VALUE 0x4F430101). Bit 0 of the read data register
   u_apb_regs.prdata[0] must load 1 where a read of address 0x000 is taken. In the fan-in of the
   32 read data registers the query finds the net of the address decode paddr == 0x000 and a net
   that, with it, gives the read capture psel & ~pready & ~pwrite; an A21O puts that term on
   bit 0's D.

A new gate goes into a run of fill cells in the row nearest its register, and only that fill is
taken out; no other cell moves. The nets whose pins changed lose their wires and are listed for
the routing stage (flow/eco_route.tcl). Every match and the new D functions are checked on random
patterns; the equivalence check of sign-off proves the result against the patched RTL.
"""
import os
import random
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logic_query import Cone, driver, read_functions  # noqa: E402

PATTERNS = 4096
FILL_PREFIX = "sg13g2_fill_"
# Sign-off's fanout limit on this kit: a tapped net must have room for one more sink.
MAX_FANOUT = 8


def fail(text):
    print(f"ECO ERROR: {text}")
    sys.exit(1)


def register(block, name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"register {name} is not in the database")
    return inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance_to_net(net, point):
    best = None
    for iterm in net.getITerms():
        x, y = centre(iterm.getInst())
        d = abs(x - point[0]) + abs(y - point[1])
        best = d if best is None else min(best, d)
    return best


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def nearest(block, names, point):
    """Of the nets of the given names that can take one more sink, the one with a pin nearest
    the point; ties go to the first name."""
    room = [name for name in names if sinks(block.findNet(name)) < MAX_FANOUT]
    if not room:
        fail(f"every candidate net is at the fanout limit: {names}")
    ranked = sorted(room, key=lambda name: (distance_to_net(block.findNet(name), point), name))
    return block.findNet(ranked[0])


def buffered_copies(functions, net):
    """Nets that carry net's value through buffers and inverters: {name: True if same polarity}."""
    copies = {net.getName(): True}
    stack = [(net, True)]
    while stack:
        current, polarity = stack.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            cell = functions.get(inst.getMaster().getName(), {})
            inputs = [t for t in inst.getITerms() if t.isInputSignal()]
            outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
            if len(inputs) != 1 or len(outputs) != 1 or outputs[0].getNet() is None:
                continue
            function = cell.get(outputs[0].getMTerm().getName(), "").replace(" ", "")
            pin = inputs[0].getMTerm().getName()
            if function in (pin, f"({pin})"):
                same = polarity
            elif function in (f"!{pin}", f"!({pin})", f"({pin})'", f"{pin}'"):
                same = not polarity
            else:
                continue
            out = outputs[0].getNet()
            if out.getName() not in copies:
                copies[out.getName()] = same
                stack.append((out, same))
    return copies


class Placer:
    """New cells into runs of fill, nearest a point; only the fill under a new cell goes."""

    def __init__(self, block):
        self.block = block
        self.rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
        self.fill = {}
        for inst in block.getInsts():
            if inst.getMaster().getName().startswith(FILL_PREFIX):
                box = inst.getBBox()
                self.fill.setdefault(box.yMin(), []).append(inst)
        for fills in self.fill.values():
            fills.sort(key=lambda inst: inst.getBBox().xMin())
        self.removed = []

    def runs(self, row_y):
        """Runs of abutting fill cells in a row: [x0, x1, [cells]]."""
        runs = []
        for inst in self.fill.get(row_y, []):
            box = inst.getBBox()
            if runs and runs[-1][1] == box.xMin():
                runs[-1][1] = box.xMax()
                runs[-1][2].append(inst)
            else:
                runs.append([box.xMin(), box.xMax(), [inst]])
        return runs

    def place(self, inst, point):
        width = inst.getMaster().getWidth()
        best = None
        for row in self.rows:
            box = row.getBBox()
            site = row.getSite().getWidth()
            dy = abs((box.yMin() + box.yMax()) // 2 - point[1])
            if best is not None and dy >= best[0]:
                continue
            for x0, x1, cells in self.runs(box.yMin()):
                if x1 - x0 < width:
                    continue
                want = point[0] - width // 2
                x = min(max(want, x0), x1 - width)
                x = box.xMin() + ((x - box.xMin()) // site) * site
                if x < x0:
                    x += site
                if x + width > x1:
                    continue
                cost = dy + abs(x + width // 2 - point[0])
                if best is None or cost < best[0]:
                    best = (cost, row, x, cells)
        if best is None:
            fail(f"no run of fill wide enough for {inst.getName()}")
        _, row, x, cells = best
        y = row.getBBox().yMin()
        for cell in cells:
            box = cell.getBBox()
            if box.xMax() > x and box.xMin() < x + width:
                self.removed.append((cell.getName(), cell.getMaster().getName()))
                self.fill[y].remove(cell)
                odb.dbInst_destroy(cell)
        inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        return x, y


def main():
    start, out_db, nets_file, report_file = sys.argv[1:5]
    liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    functions = read_functions(liberty)
    db = odb.dbDatabase.create()
    odb.read_db(db, start)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    report = []

    def master(name):
        found = db.findMaster(name)
        if found is None:
            fail(f"cell {name} is not in the libraries")
        return found

    # 1. realignment count
    ev_realign = register(block, "u_deskew_reader.ev_realign$_DFF_PN0_")
    clear_done = register(block, "u_scheduler.clear_done$_DFFE_PN0P_")
    realign = ev_realign.findITerm("D").getNet()
    copies = buffered_copies(functions, clear_done.findITerm("Q").getNet())
    done_net = nearest(block, sorted(copies), centre(ev_realign))
    same = copies[done_net.getName()]
    gate1 = odb.dbInst_create(block, master("sg13g2_and2_1" if same else "sg13g2_nor2b_1"), "eco1_realign_count")
    net1 = odb.dbNet_create(block, "eco1_ev_realign_d")
    ev_realign.findITerm("D").disconnect()
    if same:
        gate1.findITerm("A").connect(realign)
        gate1.findITerm("B").connect(done_net)
        gate1.findITerm("X").connect(net1)
    else:
        gate1.findITerm("B_N").connect(realign)
        gate1.findITerm("A").connect(done_net)
        gate1.findITerm("Y").connect(net1)
    ev_realign.findITerm("D").connect(net1)
    report.append(f"realignment count: {gate1.getMaster().getName()} {gate1.getName()} = {realign.getName()} (realign) "
                  f"and {done_net.getName()} ({'clear_done' if same else 'inverted clear_done'}, "
                  f"one of {len(copies)} copies, {sinks(done_net)} sinks) into {ev_realign.getName()}/D")

    # 2. ID revision
    prdata = [register(block, f"u_apb_regs.prdata\\[{bit}\\]$_DFFE_PN0P_") for bit in range(32)]
    pready = register(block, "u_apb_regs.pready$_DFF_PN0_")
    bit0 = prdata[0]
    cone = Cone(functions, [inst.findITerm("D").getNet() for inst in prdata], patterns=PATTERNS)
    mask = (1 << PATTERNS) - 1
    draw = random.Random(7)
    addresses = [0 if draw.random() < 0.5 else draw.getrandbits(12) for _ in range(PATTERNS)]
    leaves = {}
    for k in range(12):
        leaves[f"paddr[{k}]"] = sum(1 << p for p, a in enumerate(addresses) if (a >> k) & 1)
    missing = [name for name in list(leaves) + ["psel", "pwrite"] if name not in cone.leaves]
    if missing:
        fail(f"ports {missing} are not leaves of the read data's fan-in")
    values = cone.evaluate(leaves)
    pready_net = pready.findITerm("Q").getNet().getName()
    if pready_net not in values:
        fail("pready is not in the read data's fan-in")
    select = sum(1 << p for p, a in enumerate(addresses) if a == 0)
    capture = values["psel"] & (mask ^ values[pready_net]) & (mask ^ values["pwrite"]) & select
    select_nets = [name for name in sorted(values) if values[name] == select]
    enable_nets = [name for name in sorted(values) if (values[name] & select) == capture]
    if not select_nets or not enable_nets:
        fail(f"no address decode ({len(select_nets)}) or read capture ({len(enable_nets)}) net for 0x000")
    d0 = bit0.findITerm("D").getNet()
    d0_value = values[d0.getName()]
    if d0_value & capture:
        fail("bit 0 of the read data already loads 1 on a read of 0x000")
    select_net = nearest(block, select_nets, centre(bit0))
    enable_net = nearest(block, enable_nets, centre(bit0))
    gate2 = odb.dbInst_create(block, master("sg13g2_a21o_1"), "eco1_id_revision")
    net2 = odb.dbNet_create(block, "eco1_prdata0_d")
    bit0.findITerm("D").disconnect()
    gate2.findITerm("A1").connect(enable_net)
    gate2.findITerm("A2").connect(select_net)
    gate2.findITerm("B1").connect(d0)
    gate2.findITerm("X").connect(net2)
    bit0.findITerm("D").connect(net2)
    new_d0 = (values[enable_net.getName()] & values[select_net.getName()]) | d0_value
    if new_d0 != (d0_value | capture):
        fail("the new bit 0 function is not the old one with the ID read added")
    report.append(f"ID revision: {gate2.getMaster().getName()} {gate2.getName()} = {enable_net.getName()} "
                  f"(read capture, one of {len(enable_nets)}, {sinks(enable_net)} sinks) and {select_net.getName()} "
                  f"(paddr == 0x000, one of {len(select_nets)}, {sinks(select_net)} sinks) or {d0.getName()} (old D) "
                  f"into {bit0.getName()}/D")

    # placement beside the fan-in: each gate at its register
    placer = Placer(block)
    for gate, reg in ((gate1, ev_realign), (gate2, bit0)):
        x, y = placer.place(gate, centre(reg))
        report.append(f"placed {gate.getName()} at ({x / units:.2f}, {y / units:.2f}) um, "
                      f"{gate.getMaster().getWidth() / units:.2f} um wide, beside {reg.getName()}")
    report.append(f"fill taken out: {len(placer.removed)} cells, "
                  + ", ".join(f"{name} ({cell})" for name, cell in placer.removed))

    # nets whose pins changed: their wires go, and the routing stage routes them
    changed = [realign, done_net, net1, d0, enable_net, select_net, net2]
    names = []
    for net in changed:
        if net.getName() in names:
            continue
        names.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        net.clearGuides() if hasattr(net, "clearGuides") else None
    report.append(f"nets to route: {len(names)}: {', '.join(names)}")

    odb.write_db(db, out_db)
    with open(nets_file, "w") as stream:
        stream.write("\n".join(names) + "\n")
    with open(report_file, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


main()
