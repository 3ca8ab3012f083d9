#!/usr/bin/env python3
"""Traces every scan chain of a gate-level netlist from scan_in[k] to scan_out[k].

    python3 tests/scan/trace_chains.py NETLIST --liberty LIB [--liberty LIB ...] --chains LIST

LIST gets one line a chain: index, flops, lockup latches, and 1 if the chain inverts. The shift
latency is the flop count, since a lockup latch passes its bit on within the same cycle.
"""

import argparse
import collections
import re
import sys

CHAINS = 8


class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.kind = "logic"


def read_liberty(path, cells):
    """Pin directions and functions, and whether a cell holds a flop or a latch."""
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as stream:
        for line in stream:
            text = line.split("/*")[0].strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if found and depth == 1:
                cell = cells.setdefault(found.group(1), Cell())
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                found = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if found:
                    pin = found.group(2)
                    pin_depth = depth
                elif re.match(r"ff\s*\(", text):
                    cell.kind = "flop"
                elif re.match(r"latch\s*\(", text):
                    cell.kind = "latch"
                elif re.match(r"statetable\s*\(", text):
                    cell.kind = "state"
            elif pin is not None and depth == pin_depth + 1:
                found = re.match(r'(direction|function)\s*:\s*"?([^";]+)"?\s*;', text)
                if found and found.group(1) == "direction":
                    cell.direction[pin] = found.group(2).strip()
                elif found:
                    cell.function[pin] = found.group(2).strip()
            depth += text.count("{") - text.count("}")
            if depth <= pin_depth:
                pin = None
                pin_depth = -1
            if depth <= cell_depth:
                cell = None
                cell_depth = -1


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_netlist(path):
    """Ports and instances of the first module: {instance: (cell, {pin: net})}."""
    with open(path) as stream:
        items = list(tokens(stream.read()))
    ports = {}
    instances = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def net_expression():
        nonlocal position
        kind, value = take()
        if kind == "mark" and value == "{":
            bits = []
            while True:
                bits.append(net_expression())
                kind, value = take()
                if value == "}":
                    return ("concat", bits)
        if kind == "name" and position < len(items) and items[position] == ("mark", "["):
            take()
            index = take()[1]
            if items[position] == ("mark", ":"):
                take()
                index += ":" + take()[1]
            take()
            return f"{value}[{index}]"
        if kind == "mark" and value == ")":
            position -= 1
            return None
        return value

    while position < len(items):
        kind, value = take()
        if value in ("module", "endmodule"):
            if value == "module":
                while take() != ("mark", ";"):
                    pass
            continue
        if value in ("input", "output", "wire", "inout"):
            width = None
            if items[position] == ("mark", "["):
                take()
                high = int(take()[1])
                take()
                low = int(take()[1])
                take()
                width = (high, low)
            while True:
                name = take()[1]
                if value in ("input", "output"):
                    if width is None:
                        ports[name] = value
                    else:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = value
                if take() == ("mark", ";"):
                    break
            continue
        if value == "assign":
            raise SystemExit("trace_chains: assign statements are not read; write the netlist without them")
        if kind == "name":
            cell = value
            instance = take()[1]
            take()
            pins = {}
            while True:
                kind, mark = take()
                if mark == ")":
                    break
                if mark == ",":
                    continue
                pin = take()[1]
                take()
                pins[pin] = net_expression()
                take()
            take()
            instances[instance] = (cell, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True, help="list for the bench")
    parser.add_argument("--order", help="every chain's flops and latches in shift order")
    parser.add_argument("--unscanned", help="flops without scan whose clock a cell other than a tie drives")
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    ports, instances = read_netlist(options.netlist)

    # Loads of every net, and what each cell does to a bit
    loads = collections.defaultdict(list)
    scan_flops = set()
    plain_flops = set()
    latches = set()
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if isinstance(net, str) and cell.direction.get(pin) == "input":
                loads[net].append((name, pin))
        if cell.kind == "flop" and "SCD" in cell.direction:
            scan_flops.add(name)
        elif cell.kind == "flop":
            plain_flops.add(name)
        elif cell.kind == "latch":
            latches.add(name)
    for port, direction in ports.items():
        if direction == "output" and port.startswith("scan_out["):
            loads[port].append(("port", port))

    def stage(name, pin):
        """(kind, output net, inverts) of a load that passes a scan bit on, else None."""
        cell_name, pins = instances[name]
        cell = cells[cell_name]
        if name in scan_flops and pin == "SCD":
            return "flop", pins.get("Q"), False
        if name in latches and pin == "D":
            return "latch", pins.get("Q"), False
        outputs = [out for out, direction in cell.direction.items() if direction == "output"]
        inputs = [put for put, direction in cell.direction.items() if direction == "input"]
        if len(outputs) == 1 and len(inputs) == 1 and cell.kind == "logic":
            function = cell.function.get(outputs[0], "").replace(" ", "")
            if function in (pin, f"({pin})"):
                return "buffer", pins.get(outputs[0]), False
            if function in (f"!{pin}", f"!({pin})", f"{pin}'", f"({pin})'"):
                return "buffer", pins.get(outputs[0]), True
        return None

    # Chains
    failures = []
    on_chain = set()
    rows = []
    orders = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        if ports.get(net) != "input":
            failures.append(f"chain {index}: no input port {net}")
            continue
        flops = latch_count = 0
        inverted = False
        last = net
        seen = set()
        complete = False
        order = []
        while True:
            ahead = []
            pending = [(net, inverted)]
            while pending:
                here, parity = pending.pop()
                for name, pin in loads.get(here, []):
                    if name == "port":
                        ahead.append(("port", pin, None, parity))
                        continue
                    found = stage(name, pin)
                    if found is None:
                        continue
                    kind, out, flips = found
                    if kind == "buffer":
                        pending.append((out, parity ^ flips))
                    else:
                        ahead.append((kind, name, out, parity))
            if len(ahead) != 1:
                what = "ends" if not ahead else f"forks into {', '.join(item[1] for item in ahead[:4])}"
                failures.append(f"chain {index}: {what} after {last} ({flops} flops)")
                break
            kind, name, out, inverted = ahead[0]
            if kind == "port":
                complete = name == f"scan_out[{index}]"
                if not complete:
                    failures.append(f"chain {index}: reaches {name} instead of scan_out[{index}]")
                break
            if name in seen or name in on_chain:
                failures.append(f"chain {index}: meets {name} a second time")
                break
            seen.add(name)
            order.append(name)
            if kind == "flop":
                flops += 1
            else:
                latch_count += 1
            last = name
            net = out
        on_chain |= seen
        if not complete:
            continue
        rows.append((index, flops, latch_count, int(inverted)))
        orders.append((index, order))

    # Every scan flop and lockup latch on exactly one chain
    left = sorted((scan_flops | latches) - on_chain)
    if left:
        failures.append(f"{len(left)} scan flops or latches on no chain, such as {', '.join(left[:3])}")

    with open(options.chains, "w") as stream:
        for row in rows:
            stream.write(" ".join(str(value) for value in row) + "\n")
    if options.order:
        with open(options.order, "w") as stream:
            for index, order in orders:
                for position, name in enumerate(order):
                    stream.write(f"{index} {position} {name}\n")
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7}")
    for index, flops, latch_count, inverted in rows:
        print(f"{index:>5} {flops:>6} {latch_count:>7} {'yes' if inverted else 'no':>7}")
    print(f"scan flops in the netlist: {len(scan_flops)}, lockup latches: {len(latches)}")

    # Flops without scan: the spares, whose clocks are tied, and any that an ECO has clocked
    drivers = {}
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if isinstance(net, str) and cell.direction.get(pin) == "output":
                drivers[net] = cell_name
    clocked = []
    for name in sorted(plain_flops):
        cell_name, pins = instances[name]
        clock = next((net for pin, net in pins.items() if pin in ("CLK", "CLK_N")), None)
        source = drivers.get(clock) if isinstance(clock, str) else None
        if source is not None and not source.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
            clocked.append((name, cell_name, clock))
    print(f"flops without scan: {len(plain_flops)}, clocked: {len(clocked)}")
    for name, cell_name, clock in clocked:
        print(f"  unscanned {name} ({cell_name}) on {clock}")
    if options.unscanned:
        with open(options.unscanned, "w") as stream:
            for name, cell_name, clock in clocked:
                stream.write(f"{name} {cell_name} {clock}\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if len(rows) != CHAINS:
        failures.append("not every chain traced")
    print("TRACE FAIL" if failures else "TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
