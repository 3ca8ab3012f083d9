"""ECO 2: IRQ_STATUS[4] core_reset, IRQ_ENABLE[4] and ID 0x4F430102 from release 2.0's spare cells.

  openroad -python -exit eco/edit.py START.odb OUT.odb NETS.txt REPORT.txt

A metal-only edit. No cell is added, removed, moved or resized: the two flops and the gates come
from the spare groups nearest the register bank, and only connections change. Every net is found
by query from the bank's registers (names from the RTL) and by its function on random patterns.
The old and new next-state functions are compared on those patterns before the database is
written; sign-off's equivalence check then proves the result against the patched RTL.
"""
import os
import random
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logic_query import Cone, driver, read_functions  # noqa: E402

PATTERNS = 8192
MAX_FANOUT = 8
REACH_UM = 150.0
SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+?)(\d+)$")
ADDR_ID, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE = 0x000, 0x00C, 0x010


def fail(text):
    print(f"ECO ERROR: {text}")
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_distance(net, point):
    return min(distance(centre(iterm.getInst()), point) for iterm in net.getITerms())


class Edit:
    def __init__(self, start):
        liberty = os.path.join(os.environ["FLOW_HOME"],
                               "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
        self.functions = read_functions(liberty)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, start)
        self.block = self.db.getChip().getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        self.report = []
        self.touched = {}
        self.used = []
        self.tie_nets = set()

    def register(self, name):
        inst = self.block.findInst(escaped(name))
        if inst is None:
            fail(f"register {name} is not in the database")
        return inst

    def net(self, name):
        net = self.block.findNet(name)
        if net is None:
            fail(f"net {name} is not in the database")
        return net

    def touch(self, net):
        if net is not None:
            self.touched[net.getName()] = net

    def pin_net(self, inst, pin):
        net = inst.findITerm(pin).getNet()
        if net is None:
            fail(f"{inst.getName()}/{pin} is not connected")
        return net

    def gate(self, net, master):
        source = driver(net)
        if source is None or source.getInst().getMaster().getName() != master:
            found = source.getInst().getMaster().getName() if source else "nothing"
            fail(f"net {net.getName()} is driven by {found}, not {master}")
        return source.getInst()

    def connect(self, inst, pin, net):
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        if old is not None:
            self.touch(old)
            if old.getName().startswith("tie_spare_"):
                self.tie_nets.add(old.getName())
                old.setDoNotTouch(False)
            iterm.disconnect()
        if net is not None:
            if iterm.isInputSignal() and loads(net) >= MAX_FANOUT:
                fail(f"net {net.getName()} has no room for {inst.getName()}/{pin}")
            iterm.connect(net)
            self.touch(net)

    def new_net(self, name):
        if self.block.findNet(name) is not None:
            fail(f"net {name} exists already")
        net = odb.dbNet_create(self.block, name)
        self.touch(net)
        return net

    def spares(self):
        groups = {}
        for inst in self.block.getInsts():
            match = SPARE.match(inst.getName())
            if match:
                groups.setdefault(int(match.group(1)), []).append(inst)
        return groups

    def take(self, group, kind, role):
        for inst in sorted(group, key=lambda inst: inst.getName()):
            match = SPARE.match(inst.getName())
            if match.group(2) == kind and inst not in self.used:
                inst.setDoNotTouch(False)
                self.used.append(inst)
                self.report.append(f"spare {inst.getName()} ({inst.getMaster().getName()}): {role}")
                return inst
        fail(f"group of {group[0].getName()} has no free {kind}")

    def output(self, inst, pin, name):
        net = self.new_net(name)
        self.connect(inst, pin, net)
        return net


def main():
    start, out_db, nets_file, report_file = sys.argv[1:5]
    edit = Edit(start)
    block = edit.block
    units = edit.units

    # Bank registers
    status = [edit.register(f"u_apb_regs.irq_status[{bit}]$_DFF_PN0_") for bit in range(4)]
    enable = [edit.register(f"u_apb_regs.irq_enable[{bit}]$_DFFE_PN{1 if bit == 0 else 0}P_") for bit in range(4)]
    irq = edit.register("u_apb_regs.irq$_DFF_PN0_")
    prdata = {bit: edit.register(f"u_apb_regs.prdata[{bit}]$_DFFE_PN0P_") for bit in (0, 1, 4)}
    pready = edit.register("u_apb_regs.pready$_DFF_PN0_")
    pslverr = edit.register("u_apb_regs.pslverr$_DFF_PN0_")
    alive_seen = edit.register("u_apb_regs.alive_seen$_DFF_PN0_")
    alive_sync = edit.register("u_apb_regs.u_alive_sync.q$_DFF_PN0_")
    bank = status + enable + [irq, alive_seen, alive_sync] + list(prdata.values())
    anchor = (sum(centre(inst)[0] for inst in bank) // len(bank), sum(centre(inst)[1] for inst in bank) // len(bank))
    edit.report.append(f"bank logic centre: ({anchor[0] / units:.2f}, {anchor[1] / units:.2f}) um")

    # Functions of the bank's nets on random patterns; addresses weighted to the three that change
    d_nets = [inst.findITerm("D").getNet() for inst in bank]
    port = edit.net("pwdata[4]")
    d_nets += [iterm.getInst().findITerm("X").getNet() for iterm in port.getITerms()
               if iterm.getInst().getMaster().getName().startswith("sg13g2_buf")]
    cone = Cone(edit.functions, d_nets, patterns=PATTERNS)
    mask = (1 << PATTERNS) - 1
    draw = random.Random(11)
    addresses = [draw.choice([ADDR_ID, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, draw.getrandbits(12)]) for _ in range(PATTERNS)]
    leaves = {f"paddr[{k}]": sum(1 << p for p, a in enumerate(addresses) if (a >> k) & 1) for k in range(12)}
    ports = ["psel", "penable", "pwrite", "pwdata[4]"]
    missing = [name for name in list(leaves) + ports if name not in cone.leaves]
    if missing:
        fail(f"ports {missing} are not leaves of the bank's fan-in")
    values = cone.evaluate(leaves)

    def value(net):
        return values[net.getName()]

    def select(address):
        return sum(1 << p for p, a in enumerate(addresses) if a == address)

    def q(inst):
        return value(inst.findITerm("Q").getNet())

    psel, penable, pwrite = values["psel"], values["penable"], values["pwrite"]
    write_commit = psel & penable & q(pready) & pwrite & (mask ^ q(pslverr))
    # a read of a mapped register is taken when psel is high and pready low; only the three
    # addresses that change are judged
    capture = psel & (mask ^ q(pready)) & (mask ^ pwrite) \
        & (select(ADDR_ID) | select(ADDR_IRQ_STATUS) | select(ADDR_IRQ_ENABLE))

    def matches(function, room=1):
        """Nets of the cone with this function and room for more loads, nearest the bank first."""
        found = [block.findNet(name) for name, bits in values.items() if bits == function]
        found = [net for net in found if loads(net) + room <= MAX_FANOUT and not list(net.getBTerms())]
        return sorted(found, key=lambda net: (net_distance(net, anchor), net.getName()))

    def one(function, what, room=1):
        found = matches(function, room)
        if not found:
            fail(f"no net with room carries {what}")
        return found[0]

    id_select = one(select(ADDR_ID), "paddr == 0x000", room=2)
    status_select = one(select(ADDR_IRQ_STATUS), "paddr == 0x00C")
    enable_select_n = one(mask ^ select(ADDR_IRQ_ENABLE), "paddr != 0x010")
    status_write_n = one(mask ^ (write_commit & select(ADDR_IRQ_STATUS)), "no IRQ_STATUS write")
    write_data = one(values["pwdata[4]"], "pwdata[4]", room=2)
    enable_write_n = matches(mask ^ (write_commit & select(ADDR_IRQ_ENABLE)))

    # Read data of bits 0, 1 and 4: D = o21ai(A1, A2, B1) with the loaded value on A1 (bits 0, 4) or
    # on B1's nand2 (bit 1), the capture on the other input
    read = {}
    for bit in (0, 4):
        o21ai = edit.gate(prdata[bit].findITerm("D").getNet(), "sg13g2_o21ai_1")
        inverse = edit.pin_net(o21ai, "A1")
        if value(edit.pin_net(o21ai, "A2")) & capture != 0:
            fail(f"prdata[{bit}]: A2 of its D gate is not low on a read")
        read[bit] = (o21ai, inverse)
    o21ai_1 = edit.gate(prdata[1].findITerm("D").getNet(), "sg13g2_o21ai_1")
    nand_1 = edit.gate(edit.pin_net(o21ai_1, "B1"), "sg13g2_nand2_1")
    pair = [edit.pin_net(nand_1, pin) for pin in ("A", "B")]
    enables = [net for net in pair if value(net) & capture == capture]
    if len(enables) != 1:
        fail("prdata[1]: no single read capture on its nand2")
    capture_net = enables[0]
    read_value_1 = pair[1] if capture_net.getName() == pair[0].getName() else pair[0]
    inverter_0 = edit.gate(read[0][1], "sg13g2_inv_1")
    read_value_0 = edit.pin_net(inverter_0, "A")
    for net, what in ((capture_net, "read capture"),):
        if loads(net) >= MAX_FANOUT:
            fail(f"{what} net {net.getName()} is at the fanout limit")
    if (value(read_value_0) & capture & select(ADDR_ID)) != capture & select(ADDR_ID):
        fail("bit 0 of the ID does not read 1 in release 2.0")
    if value(read_value_1) & capture & select(ADDR_ID):
        fail("bit 1 of the ID does not read 0 in release 2.0")

    # Spare groups: the first nearest the interrupt registers, the second nearest the read data
    # and irq registers
    groups = edit.spares()

    def nearest_group(registers, taken):
        point = group_centre(registers)
        order = sorted((g for g in groups if g not in taken), key=lambda g: (distance(group_centre(groups[g]), point), g))
        reach = distance(group_centre(groups[order[0]]), point)
        if reach > REACH_UM * units:
            fail(f"no free spare group within {REACH_UM} um of {registers[0].getName()}")
        edit.report.append(f"group {order[0]:03d}: {reach / units:.2f} um from the centre of "
                           + ", ".join(inst.getName() for inst in registers))
        return order[0]

    first_index = nearest_group(status + enable + [alive_seen, alive_sync], set())
    second_index = nearest_group(list(prdata.values()) + [irq], {first_index})
    first, second = groups[first_index], groups[second_index]
    flop_centre = group_centre(first)

    # Clock and reset of the new flops: a bank leaf with room for two, and a copy of the bank's
    # synchronized reset with room for two, each nearest the group
    leaves_pclk = {edit.pin_net(inst, "CLK").getName(): edit.pin_net(inst, "CLK") for inst in bank}
    leaf_nets = [net for net in leaves_pclk.values() if loads(net) <= MAX_FANOUT - 2]
    if not leaf_nets:
        fail("no pclk leaf of the bank has room for two flops")
    leaf = min(leaf_nets, key=lambda net: (net_distance(net, flop_centre), net.getName()))
    edit.report.append(f"clock: leaf {leaf.getName()} ({loads(leaf)} loads before)")
    resets = reset_copies(edit, edit.pin_net(status[0], "RESET_B"))
    reset_nets = [net for net in resets if loads(net) <= MAX_FANOUT - 2]
    if not reset_nets:
        fail("no copy of the bank's reset has room for two flops")
    reset = min(reset_nets, key=lambda net: (net_distance(net, flop_centre), net.getName()))
    edit.report.append(f"reset: {reset.getName()} ({loads(reset)} loads before), one of {len(resets)} copies")

    # IRQ_STATUS[4] and IRQ_ENABLE[4]
    flop_status = edit.take(first, "dfrbp", "IRQ_STATUS[4]")
    flop_enable = edit.take(first, "dfrbp", "IRQ_ENABLE[4]")
    status4 = edit.output(flop_status, "Q", escaped("u_apb_regs.irq_status[4]"))
    enable4 = edit.output(flop_enable, "Q", escaped("u_apb_regs.irq_enable[4]"))
    enable4_n = edit.output(flop_enable, "Q_N", "eco2_irq_enable4_n")
    for flop in (flop_status, flop_enable):
        edit.connect(flop, "CLK", leaf)
        edit.connect(flop, "RESET_B", reset)

    # set: alive_seen & ~alive_sync
    core_reset = edit.take(first, "nor2b", "core reset event")
    edit.connect(core_reset, "A", alive_sync.findITerm("Q").getNet())
    edit.connect(core_reset, "B_N", alive_seen.findITerm("Q").getNet())
    event = edit.output(core_reset, "Y", "eco2_core_reset_event")

    # keep: ~(pwdata[4] & IRQ_STATUS write)
    write_select = edit.take(first, "inv", "IRQ_STATUS write")
    edit.connect(write_select, "A", status_write_n)
    status_write = edit.output(write_select, "Y", "eco2_irq_status_write")
    keep = edit.take(first, "nand", "IRQ_STATUS[4] kept")
    edit.connect(keep, "A", write_data)
    edit.connect(keep, "B", status_write)
    keep_net = edit.output(keep, "Y", "eco2_irq_status4_keep")

    next_status = edit.take(first, "a21o", "IRQ_STATUS[4] next")
    edit.connect(next_status, "A1", status4)
    edit.connect(next_status, "A2", keep_net)
    edit.connect(next_status, "B1", event)
    edit.connect(flop_status, "D", edit.output(next_status, "X", "eco2_irq_status4_d"))

    # IRQ_ENABLE[4]: load pwdata[4] on a write, else hold
    if enable_write_n:
        write_n = enable_write_n[0]
        edit.report.append(f"IRQ_ENABLE write: {write_n.getName()}")
    else:
        full = [block.findNet(name) for name, bits in values.items()
                if bits == mask ^ (write_commit & select(ADDR_IRQ_ENABLE))]
        if not full:
            fail("no IRQ_ENABLE write decode")
        twin = edit.gate(full[0], "sg13g2_nand2_1")
        clone = edit.take(first, "nand", f"IRQ_ENABLE write, twin of {full[0].getName()}")
        for pin in ("A", "B"):
            edit.connect(clone, pin, edit.pin_net(twin, pin))
        write_n = edit.output(clone, "Y", "eco2_irq_enable_write_n")
    next_enable = edit.take(first, "mux", "IRQ_ENABLE[4] next")
    edit.connect(next_enable, "A0", write_data)
    edit.connect(next_enable, "A1", enable4)
    edit.connect(next_enable, "S", write_n)
    edit.connect(flop_enable, "D", edit.output(next_enable, "X", "eco2_irq_enable4_d"))

    # irq: the old OR of four terms, or bit 4's
    irq_d = irq.findITerm("D").getNet()
    irq_term = edit.take(second, "a21o", "irq term of bit 4")
    edit.connect(irq_term, "A1", status4)
    edit.connect(irq_term, "A2", enable4)
    edit.connect(irq_term, "B1", irq_d)
    edit.connect(irq, "D", edit.output(irq_term, "X", "eco2_irq_d"))

    # Read of bit 4: A1 = ~(value | select_status & status4 | select_enable & enable4)
    o21ai_4, inverse_4 = read[4]
    enable_read = edit.take(second, "o21ai", "IRQ_ENABLE[4] read")
    edit.connect(enable_read, "A1", enable_select_n)
    edit.connect(enable_read, "A2", enable4_n)
    edit.connect(enable_read, "B1", inverse_4)
    partial = edit.output(enable_read, "Y", "eco2_read4_partial")
    status_read = edit.take(second, "a21oi", "IRQ_STATUS[4] read")
    edit.connect(status_read, "A1", status_select)
    edit.connect(status_read, "A2", status4)
    edit.connect(status_read, "B1", partial)
    edit.connect(o21ai_4, "A1", edit.output(status_read, "Y", "eco2_read4_n"))

    # ID bit 0 reads 0: the inverter ahead of A1 takes value & paddr != 0x000
    id0 = edit.take(second, "nor2b", "ID bit 0")
    edit.connect(id0, "A", id_select)
    edit.connect(id0, "B_N", read_value_0)
    edit.connect(inverter_0, "A", edit.output(id0, "Y", "eco2_read0"))

    # ID bit 1 reads 1: the nand2 ahead of B1 takes value | capture & paddr == 0x000
    id1 = edit.take(second, "a21o", "ID bit 1")
    edit.connect(id1, "A1", id_select)
    edit.connect(id1, "A2", capture_net)
    edit.connect(id1, "B1", read_value_1)
    read_pin_1 = "A" if edit.pin_net(nand_1, "A").getName() == read_value_1.getName() else "B"
    edit.connect(nand_1, read_pin_1, edit.output(id1, "X", "eco2_read1"))

    # Nets left without pins go, so that no open wire stays; a tie cell left without loads is
    # left open like the spare outputs
    for name in sorted(edit.touched):
        net = edit.touched[name]
        if name in edit.tie_nets and loads(net) == 0:
            for iterm in list(net.getITerms()):
                iterm.disconnect()
            edit.report.append(f"tie net {name} has no loads left; its tie cell is left open")
        if len(list(net.getITerms())) == 0 and len(list(net.getBTerms())) == 0:
            edit.report.append(f"net {name} has no pins left and is removed")
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
            odb.dbNet_destroy(net)
            del edit.touched[name]
        elif len([t for t in net.getITerms() if t.isOutputSignal()]) == 1 and loads(net) == 0 and not list(net.getBTerms()):
            fail(f"net {name} drives nothing after the edit")

    # New functions on the same patterns
    check = Cone(edit.functions, [inst.findITerm("D").getNet() for inst in bank + [flop_status, flop_enable]],
                 patterns=PATTERNS)
    given = {name: bits for name, bits in values.items() if name in check.leaves}
    given[status4.getName()] = draw.getrandbits(PATTERNS)
    given[enable4.getName()] = draw.getrandbits(PATTERNS)
    given[enable4_n.getName()] = mask ^ given[enable4.getName()]
    after = check.evaluate(given)
    s4, e4 = given[status4.getName()], given[enable4.getName()]
    wanted = {
        prdata[0]: value(prdata[0].findITerm("D").getNet()) & (mask ^ (capture & select(ADDR_ID))),
        prdata[1]: value(prdata[1].findITerm("D").getNet()) | (capture & select(ADDR_ID)),
        prdata[4]: value(prdata[4].findITerm("D").getNet())
        | (capture & ((select(ADDR_IRQ_STATUS) & s4) | (select(ADDR_IRQ_ENABLE) & e4))),
        irq: values[irq_d.getName()] | (s4 & e4),
        flop_status: (after[alive_seen.findITerm("Q").getNet().getName()]
                      & (mask ^ after[alive_sync.findITerm("Q").getNet().getName()]))
        | (s4 & (mask ^ (values["pwdata[4]"] & write_commit & select(ADDR_IRQ_STATUS)))),
        flop_enable: (values["pwdata[4]"] & write_commit & select(ADDR_IRQ_ENABLE))
        | (e4 & (mask ^ (write_commit & select(ADDR_IRQ_ENABLE)))),
    }
    for inst in bank:
        if inst not in wanted:
            wanted[inst] = value(inst.findITerm("D").getNet())
    for inst, function in wanted.items():
        if after[inst.findITerm("D").getNet().getName()] != function:
            fail(f"{inst.getName()}: the new D function is not the patched RTL's on the patterns")
    edit.report.append(f"D functions of {len(wanted)} registers agree with the patched RTL on {PATTERNS} patterns")

    # Reach and fanout of what changed
    for inst in edit.used:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            others = [distance(centre(inst), centre(other.getInst())) for other in net.getITerms()
                      if other.getInst() is not inst]
            if others and min(others) > REACH_UM * units:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()}: net {net.getName()} is {min(others) / units:.1f} um away")
    for net in edit.touched.values():
        if loads(net) > MAX_FANOUT:
            fail(f"net {net.getName()} has {loads(net)} loads")

    # Wires of every changed net go; the routing stage routes them again
    names = sorted(edit.touched)
    for name in names:
        wire = edit.touched[name].getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    edit.report.append(f"tie nets edited: {len(edit.tie_nets)}: {', '.join(sorted(edit.tie_nets))}")
    edit.report.append(f"spare cells used: {len(edit.used)}")
    edit.report.append(f"nets to route: {len(names)}: {', '.join(names)}")

    odb.write_db(edit.db, out_db)
    with open(nets_file, "w") as stream:
        stream.write("\n".join(names) + "\n")
    with open(report_file, "w") as stream:
        stream.write("\n".join(edit.report) + "\n")
    print("\n".join(edit.report))


def group_centre(cells):
    points = [centre(inst) for inst in cells]
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def reset_copies(edit, net):
    """The buffer tree of the bank's reset, from the root that feeds net."""
    root = net
    while True:
        source = driver(root)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf"):
            break
        root = source.getInst().findITerm("A").getNet()
    copies, stack = [], [root]
    while stack:
        current = stack.pop()
        copies.append(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf"):
                out = inst.findITerm("X").getNet()
                if out is not None:
                    stack.append(out)
    return copies


main()
