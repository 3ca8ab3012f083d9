"""Finds nets of a placed netlist by their logic function.

The fan-in cone of a net is taken back to registers, latches, macros and ports, its gates are
evaluated bit-parallel on random patterns from the cell functions of the Liberty file, and a
net matches a wanted function when their values agree on every pattern. This is a search, not
a proof: the ECO that uses a match is proved by the sign-off equivalence check.
"""
import random
import re

SEQUENTIAL = re.compile(r"df|dl|sdf|slgc|lgc|RM_IHPSG13")


def read_functions(liberty):
    """Cell name -> {output pin: function} for the combinational cells of a Liberty file."""
    functions = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell is not None and pin is not None:
                functions[cell][pin] = match.group(1)
    return functions


def to_python(function):
    """Liberty function -> Python expression over pin names on integers, every operator
    bracketed; M is the all-ones mask of the patterns."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"unparsed Liberty function {function!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unparsed Liberty function {function!r}")
        elif token == "1":
            inner = "M"
        elif token == "0":
            inner = "0"
        elif re.match(r"\w+$", token):
            inner = token
        else:
            raise ValueError(f"unparsed Liberty function {function!r}")
        while peek() == "'":
            take()
            inner = f"(M ^ {inner})"
        return inner

    expression = parse_or()
    if peek() is not None:
        raise ValueError(f"unparsed Liberty function {function!r}")
    return expression


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class Cone:
    """The combinational fan-in of some nets, evaluated on random patterns."""

    def __init__(self, functions, nets, patterns=4096, seed=1, max_gates=20000):
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.patterns = patterns
        self.values = {}
        self.leaves = {}
        self.order = []
        self.gate_of = {}
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            name = net.getName()
            if done:
                self.order.append(net)
                continue
            if name in seen:
                continue
            seen.add(name)
            source = driver(net)
            if source is None or SEQUENTIAL.search(source.getInst().getMaster().getName()) \
                    or not self.combinational(source):
                self.leaves[name] = net
                continue
            if len(seen) > max_gates:
                raise RuntimeError("cone too large")
            self.gate_of[name] = source
            stack.append((net, True))
            for iterm in source.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    stack.append((iterm.getNet(), False))

    def combinational(self, iterm):
        cell = iterm.getInst().getMaster().getName()
        return iterm.getMTerm().getName() in self.functions.get(cell, {})

    def leaf_names(self):
        return sorted(self.leaves)

    def evaluate(self, leaf_values):
        """leaf_values: leaf net name -> integer of pattern bits; random where not given."""
        M = self.mask
        values = {}
        for name in self.leaf_names():
            values[name] = leaf_values[name] if name in leaf_values else self.random.getrandbits(self.patterns)
        for net in self.order:
            name = net.getName()
            if name in values:
                continue
            source = self.gate_of[name]
            inst = source.getInst()
            pins = {"M": M}
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    pins[iterm.getMTerm().getName()] = values[iterm.getNet().getName()]
            function = self.functions[inst.getMaster().getName()][source.getMTerm().getName()]
            values[name] = eval(to_python(function), {}, pins) & M
        self.values = values
        return values
