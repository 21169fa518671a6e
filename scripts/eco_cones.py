#!/usr/bin/env python3
"""Changed logic between two synthesized netlists"""

import argparse
import hashlib
import math
import random
import re
import sys
from collections import Counter

TIE_LOADS = 8

# Random patterns of each kind: even, mostly 0, mostly 1, and twice as many
# in which each word of leaves takes one of these three at random. The last
# kind lets a state word take a rare code while the data stay even: on the
# first three alone a sum behind the tracking guard's new state looked
# unchanged in 27 bits.
PATTERNS = 1024
WIDTH = 5 * PATTERNS

# Least count of the rarer value in a signature that may stand for a cone
ACTIVE = 16

# Patterns grown from up to SEEDS of those on which a changed cone differs
SEEDS = 64
SEEDED_PATTERNS = 8192

# Most leaves of a pair of cones that are compared on every input value
EXHAUSTIVE_LEAVES = 20

# Most decision diagram nodes of a pair of cones that are compared exactly
DIAGRAM_NODES = 200000


class InputError(Exception):
    pass


# Cell views

def read_lef(paths):
    """Map each cell to its class and the direction of every pin."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    cells[name] = {"class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = words[1]
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def read_functions(path):
    """Map each combinational cell to {output: function of its inputs} from
    Liberty, with the function as a Python expression on integers."""
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell is not None and pin is not None:
                text = match.group(1)
                if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return functions


def bus_width(cell, pin):
    """Bits of a bus pin of a cell, 0 for a single pin."""
    width = 0
    while f"{pin}[{width}]" in cell["pins"]:
        width += 1
    return width


# Netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bh][0-9a-fA-FxXzZ]+)|(\d+)|(/\*.*?\*/)|(//[^\n]*)|(\S)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, block, line, mark = match.groups()
        if block or line:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.vectors = {}
        self.insts = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))
        self.index()

    def parse(self, items):
        position = 0

        def take(expected=None):
            nonlocal position
            kind, value = items[position]
            position += 1
            if expected is not None and value != expected:
                raise InputError(f"{self.path}: expected '{expected}', found '{value}'")
            return value

        def peek():
            return items[position][1]

        while take() != "module":
            pass
        take()
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for name in names:
                    bits = [name]
                    if msb is not None:
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                        self.vectors[name] = bits
                    if word != "wire":
                        for bit in bits:
                            self.ports[bit] = word
            elif word == "assign":
                raise InputError(f"{self.path}: assign statements are not read")
            else:
                cell = word
                name = take()
                if cell not in self.cells:
                    raise InputError(f"{self.path}: cell {cell} of {name} has no LEF view")
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    nets = []
                    while peek() != ")":
                        nets.extend(self.expression(take, peek))
                        if peek() == ",":
                            take(",")
                    take(")")
                    width = bus_width(self.cells[cell], pin)
                    if width:
                        if len(nets) != width:
                            raise InputError(f"{self.path}: {name}.{pin} has {len(nets)} bits, not {width}")
                        for index, net in enumerate(nets):
                            connections[f"{pin}[{width - 1 - index}]"] = net
                    elif len(nets) == 1:
                        connections[pin] = nets[0]
                    elif nets:
                        raise InputError(f"{self.path}: {name}.{pin} has {len(nets)} bits")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                self.insts[name] = (cell, connections)

    def expression(self, take, peek):
        """Bits of a connection, most significant first."""
        word = take()
        if word == "{":
            bits = []
            while peek() != "}":
                bits.extend(self.expression(take, peek))
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", word):
            width, value = word.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            return [f"{word}[{index}]"]
        return list(self.vectors.get(word, [word]))

    def index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (cell, connections) in self.insts.items():
            pins = self.cells[cell]["pins"]
            for pin, net in connections.items():
                if pins.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise InputError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        cell = self.insts[name][0]
        return cell_kind(cell, self.cells[cell])


def cell_kind(cell, view):
    if view["class"] == "BLOCK":
        return "macro"
    if "GCLK" in view["pins"]:
        return "clock_gate"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if "CLK" in view["pins"]:
        return "register"
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
        return "buffer"
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return "inverter"
    return "gate"


def register_name(instance):
    """RTL name of a register: synthesis appends its cell kind after a $."""
    return instance.split("$")[0]


def layout_name(instance):
    """Name of an instance in the database, whose brackets are escaped."""
    return instance.replace("[", "\\[").replace("]", "\\]")


# Canonical cone hashes

def family(cell):
    return re.sub(r"_\d+$", "", cell)


def pin_groups(cell, inputs):
    """Input pins as groups whose members, and for and-or cells whose
    groups, can be exchanged without changing the function."""
    kind = family(cell).replace("sg13g2_", "")
    if re.fullmatch(r"(n?and|n?or|xn?or)\d+b?", kind):
        fixed = [[pin] for pin in inputs if pin.endswith("_N")]
        free = [pin for pin in inputs if not pin.endswith("_N")]
        return fixed + [free], False
    if re.fullmatch(r"[ao]\d+[oa]i?", kind):
        groups = {}
        for pin in inputs:
            groups.setdefault(pin[0], []).append(pin)
        return list(groups.values()), True
    return [[pin] for pin in inputs], False


class Hasher:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        """Hash of a net whose driver ends a cone, or None."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in ("1'b0", "1'b1"):
                return "C" + net[-1]
            return "U:" + net
        name, pin = driver
        if name == "port":
            return "P:" + pin
        kind = self.netlist.kind(name)
        if kind == "register":
            return f"R:{register_name(name)}/{pin}"
        if kind == "macro":
            return f"M:{name}/{pin}"
        if kind == "clock_gate":
            return "G:" + name
        if kind == "tie":
            return "C1" if self.netlist.insts[name][0].startswith("sg13g2_tiehi") else "C0"
        return None

    def inputs(self, name):
        cell, connections = self.netlist.insts[name]
        pins = self.netlist.cells[cell]["pins"]
        return sorted(pin for pin in connections if pins.get(pin) == "INPUT")

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            cell, connections = self.netlist.insts[name]
            sources = [connections[pin] for pin in self.inputs(name)]
            missing = [source for source in sources if source not in self.memo]
            if missing:
                if len(stack) > 200000:
                    raise InputError(f"{self.netlist.path}: a loop runs through {name}")
                stack.extend(missing)
                continue
            stack.pop()
            if self.netlist.kind(name) == "buffer":
                self.memo[current] = self.memo[sources[0]]
                continue
            groups, exchangeable = pin_groups(cell, self.inputs(name))
            terms = [sorted(self.memo[connections[pin]] for pin in group) for group in groups]
            if exchangeable:
                terms.sort()
            text = family(cell) + repr(terms)
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
        return self.memo[net]


# Simulation signatures

def kinds(draw, width):
    """Random bits that are even, mostly 0 and mostly 1."""
    even = draw.getrandbits(width)
    low = draw.getrandbits(width) & draw.getrandbits(width) & draw.getrandbits(width)
    high = draw.getrandbits(width) | draw.getrandbits(width) | draw.getrandbits(width)
    return even, low, high


def mixed_bits(key, salt, width):
    """Random bits of a leaf in which each pattern takes, for the whole word
    of the leaf, one of the three kinds."""
    even, low, high = kinds(random.Random(hashlib.sha1((salt + key).encode()).digest()), width)
    word = random.Random(hashlib.sha1((salt + re.sub(r"\[\d+\]", "", key)).encode()).digest())
    first = word.getrandbits(width)
    second = word.getrandbits(width)
    all_ones = (1 << width) - 1
    low_mask = first & second
    high_mask = ~first & ~second & all_ones
    return (low & low_mask) | (high & high_mask) | (even & ~(low_mask | high_mask) & all_ones)


def leaf_signature(key):
    """The same random patterns for a leaf of the same name in any netlist."""
    if key == "C0":
        return 0
    if key == "C1":
        return (1 << WIDTH) - 1
    even, low, high = kinds(random.Random(hashlib.sha1(key.encode()).digest()), PATTERNS)
    mixed = mixed_bits(key, "", 2 * PATTERNS)
    return even | low << PATTERNS | high << 2 * PATTERNS | mixed << 3 * PATTERNS


class SeededLeaves(dict):
    """Leaf values of patterns grown from those on which some changed cone
    differs: each word of leaves keeps its value of such a pattern with a
    chance of 3 in 4 and is drawn anew otherwise, so that a rare state that
    reaches new logic comes back with other data."""

    def __init__(self, seeds, width):
        super().__init__()
        self.seeds = seeds
        self.width = width
        self.mask = (1 << width) - 1
        self.positions = []
        for index in range(len(seeds)):
            positions = 0
            for pattern in range(index, width, len(seeds)):
                positions |= 1 << pattern
            self.positions.append(positions)

    def __missing__(self, key):
        base = leaf_signature(key)
        seeded = 0
        for seed, positions in zip(self.seeds, self.positions):
            if base >> seed & 1:
                seeded |= positions
        word = random.Random(hashlib.sha1(("keep " + re.sub(r"\[\d+\]", "", key)).encode()).digest())
        keep = word.getrandbits(self.width) | word.getrandbits(self.width)
        fresh = mixed_bits(key, "fresh ", self.width)
        value = (seeded & keep) | (fresh & ~keep & self.mask)
        self[key] = value
        return value


def active(signature):
    ones = bin(signature).count("1")
    return min(ones, WIDTH - ones) >= ACTIVE


class Simulator:
    """Values of every net on the same random patterns of the leaves, or on
    given values of the leaves (integers of width bits, or diagrams)."""

    def __init__(self, netlist, hasher, functions, leaves=None, width=WIDTH, one=None, zero=0):
        self.netlist = netlist
        self.hasher = hasher
        self.functions = functions
        self.leaves = leaves
        self.memo = {}
        self.mask = (1 << width) - 1 if one is None else one
        self.zero = zero
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            expression = self.functions.get(cell, {}).get(pin)
            if expression is None:
                raise InputError(f"Liberty gives no function of {cell} pin {pin}")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            self.compiled[key] = (names, eval(f"lambda {', '.join(names)}: ({expression})"))
        return self.compiled[key]

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.hasher.leaf(current)
            if leaf is not None:
                if self.leaves is None:
                    self.memo[current] = leaf_signature(leaf)
                elif leaf in ("C0", "C1"):
                    self.memo[current] = self.mask if leaf == "C1" else self.zero
                else:
                    self.memo[current] = self.leaves[leaf]
                stack.pop()
                continue
            name, output = self.netlist.driver[current]
            cell, connections = self.netlist.insts[name]
            names, function = self.function(cell, output)
            missing = [connections[pin] for pin in names if connections[pin] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            value = function(*(self.memo[connections[pin]] for pin in names))
            self.memo[current] = value & self.mask
        return self.memo[net]


def cone_leaves(netlist, hasher, net):
    """Leaves of a cone in the order in which a walk from its root meets
    them, so that related bits lie near each other."""
    found = {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = hasher.leaf(current)
        if leaf is not None:
            if leaf not in ("C0", "C1"):
                found.setdefault(leaf, len(found))
            continue
        name, _ = netlist.driver[current]
        connections = netlist.insts[name][1]
        stack.extend(connections[pin] for pin in reversed(hasher.inputs(name)))
    return list(found)


class BudgetSpent(Exception):
    pass


class Diagrams:
    """Reduced ordered binary decision diagrams. Node 0 is false, 1 true."""

    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(math.inf, 0, 0), (math.inf, 1, 1)]
        self.unique = {}
        self.computed = {}

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise BudgetSpent()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def apply(self, operation, left, right):
        if operation == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operation == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == right:
                return 0
            if left == 0:
                return right
            if right == 0:
                return left
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        if key in self.computed:
            return self.computed[key]
        left_variable, left_low, left_high = self.nodes[left]
        right_variable, right_low, right_high = self.nodes[right]
        variable = min(left_variable, right_variable)
        if left_variable != variable:
            left_low = left_high = left
        if right_variable != variable:
            right_low = right_high = right
        result = self.node(variable, self.apply(operation, left_low, right_low),
                           self.apply(operation, left_high, right_high))
        self.computed[key] = result
        return result


class Diagram:
    """A function of the leaves, with the operators of Liberty's functions."""
    __slots__ = ("diagrams", "root")

    def __init__(self, diagrams, root):
        self.diagrams = diagrams
        self.root = root

    def __and__(self, other):
        return Diagram(self.diagrams, self.diagrams.apply("and", self.root, other.root))

    def __or__(self, other):
        return Diagram(self.diagrams, self.diagrams.apply("or", self.root, other.root))

    def __xor__(self, other):
        return Diagram(self.diagrams, self.diagrams.apply("xor", self.root, other.root))

    def __invert__(self):
        return Diagram(self.diagrams, self.diagrams.apply("xor", self.root, 1))


def exactly_equal(old, old_hash, old_net, new, new_hash, new_net, functions, complement=False):
    """Whether two cones agree, or with complement differ, on every value of
    their leaves: tried in full for a few leaves, by decision diagrams for
    more, and None where the diagrams grow too large."""
    leaves = cone_leaves(old, old_hash, old_net)
    leaves += [leaf for leaf in cone_leaves(new, new_hash, new_net) if leaf not in set(leaves)]
    if len(leaves) > EXHAUSTIVE_LEAVES:
        diagrams = Diagrams(DIAGRAM_NODES)
        variables = {leaf: Diagram(diagrams, diagrams.node(index, 0, 1)) for index, leaf in enumerate(leaves)}
        try:
            old_values = Simulator(old, old_hash, functions, variables, one=Diagram(diagrams, 1),
                                   zero=Diagram(diagrams, 0))
            new_values = Simulator(new, new_hash, functions, variables, one=Diagram(diagrams, 1),
                                   zero=Diagram(diagrams, 0))
            new_value = new_values(new_net)
            if complement:
                new_value = ~new_value
            return old_values(old_net).root == new_value.root
        except BudgetSpent:
            return None
    width = 1 << len(leaves)
    columns = {}
    for index, leaf in enumerate(leaves):
        column = ((1 << (1 << index)) - 1) << (1 << index)
        length = 2 << index
        while length < width:
            column |= column << length
            length *= 2
        columns[leaf] = column
    old_values = Simulator(old, old_hash, functions, columns, width)
    new_values = Simulator(new, new_hash, functions, columns, width)
    new_value = new_values(new_net) ^ (new_values.mask if complement else 0)
    return old_values(old_net) == new_value


# Points

def points(netlist):
    """Every register input, clock gate input, macro input and output port,
    as {key: (net, instance, pin, structural)}."""
    found = {}
    for name, (cell, connections) in netlist.insts.items():
        kind = netlist.kind(name)
        if kind not in ("register", "clock_gate", "macro"):
            continue
        pins = netlist.cells[cell]["pins"]
        for pin, net in connections.items():
            if pins.get(pin) != "INPUT":
                continue
            structural = pin in ("CLK", "RESET_B") or pin.endswith("_CLK")
            owner = register_name(name) if kind == "register" else name
            prefix = {"register": "R", "clock_gate": "G", "macro": "M"}[kind]
            found[f"{prefix}:{owner}/{pin}"] = (net, name, pin, structural)
    for port, direction in netlist.ports.items():
        if direction == "output":
            net = port
            found["P:" + port] = (net, "port", port, False)
    return found


def registers(netlist):
    return {register_name(name): name for name in netlist.insts if netlist.kind(name) == "register"}


# Patch

class Patch:
    """The new netlist's gates that the layout lacks, and how each net of
    the new netlist is reached in the layout. A gate of the layout is taken
    by its function in the layout's own netlist, since the release's repairs
    removed inverter pairs and so changed what some gates compute."""

    def __init__(self, old, new, layout, new_hash, new_values, new_registers, functions):
        self.new = new
        self.layout = layout
        self.layout_hash = Hasher(layout)
        self.layout_values = Simulator(layout, self.layout_hash, functions)
        self.new_hash = new_hash
        self.functions = functions
        self.new_values = new_values
        self.new_registers = new_registers
        self.old_registers = registers(old)
        self.reused = Counter()
        self.used = set()
        self.refs = {}
        self.gates = []
        self.constants = Counter()
        self.inverters = 0
        self.by_hash = {}
        self.by_value = {}
        for net in list(layout.driver):
            driver = layout.driver[net]
            if driver[0] != "port" and layout.kind(driver[0]) in ("gate", "inverter"):
                self.by_hash.setdefault(self.layout_hash(net), []).append(driver)
                value = self.layout_values(net)
                if active(value):
                    self.by_value.setdefault(value, []).append(driver)

    def layout_driver(self, drivers, new_net=None, complement=False):
        """The first gate of a list that, where a new net is given, is
        proved to compute it, or with complement its inverse."""
        for instance, pin in drivers:
            if new_net is None:
                return instance, pin
            layout_net = self.layout.insts[instance][1][pin]
            if exactly_equal(self.layout, self.layout_hash, layout_net, self.new, self.new_hash, new_net,
                             self.functions, complement):
                return instance, pin
        return None

    def in_layout(self, instance, pin):
        entry = self.layout.insts.get(instance)
        return entry is not None and pin in entry[1]

    def reference(self, net):
        """Tcl reference of a new netlist's net in the layout, creating the
        gates that the layout lacks, inputs first. The new netlist's
        buffers are made too where they spread a new gate's output, so that
        its fanout stays as synthesized."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.refs:
                stack.pop()
                continue
            name, output = self.new.driver.get(current, (None, None))
            if name not in (None, "port") and self.new.kind(name) == "buffer":
                source = self.new.insts[name][1]["A"]
                if source not in self.refs:
                    stack.append(source)
                    continue
                if self.refs[source][0] == "net":
                    self.add_gate(name, output, {"A": source})
                else:
                    self.refs[current] = self.refs[source]
                continue
            reference = self.existing(current)
            if reference is not None:
                self.refs[current] = reference
                continue
            cell, connections = self.new.insts[name]
            pins = self.new.cells[cell]["pins"]
            inputs = {pin: source for pin, source in connections.items() if pins.get(pin) == "INPUT"}
            missing = [source for source in inputs.values() if source not in self.refs]
            if missing:
                stack.extend(missing)
                continue
            self.add_gate(name, output, inputs)
        return self.refs[net]

    def add_gate(self, name, output, inputs):
        """Copy a gate of the new netlist, whose inputs have references."""
        cell = self.new.insts[name][0]
        gate = "eco" + name if name.startswith("_") else "eco_" + name
        new_net = gate + "_" + output
        self.gates.append((gate, cell, [(pin, self.refs[source]) for pin, source in sorted(inputs.items())],
                           output, new_net, name))
        for source in inputs.values():
            if self.refs[source][0] == "const":
                self.constants[self.refs[source][1]] += 1
        self.refs[self.new.insts[name][1][output]] = ("net", new_net)

    def existing(self, net):
        """Reference of a net that the layout already holds, or None."""
        driver = self.new.driver.get(net)
        if driver is None:
            if net in ("1'b0", "1'b1"):
                return ("const", net[-1])
            raise InputError(f"{self.new.path}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            return ("port", pin)
        kind = self.new.kind(name)
        if kind == "tie":
            return ("const", "1" if self.new.insts[name][0].startswith("sg13g2_tiehi") else "0")
        if kind == "register":
            register = register_name(name)
            if register in self.new_registers:
                return ("new", layout_name(name), pin)
            instance = self.old_registers[register]
            if not self.in_layout(instance, pin):
                raise InputError(f"register {register} has no pin {pin} in the layout")
            self.used.add(instance)
            return ("inst", layout_name(instance), pin)
        if kind in ("macro", "clock_gate"):
            if not self.in_layout(name, pin):
                raise InputError(f"{name} has no pin {pin} in the layout")
            self.used.add(name)
            return ("inst", layout_name(name), pin)
        match = self.layout_driver(self.by_hash.get(self.new_hash(net), ()))
        if match is not None:
            self.reused["structure"] += 1
            self.used.add(match[0])
            return ("inst", layout_name(match[0]), match[1])
        value = self.new_values(net)
        if not active(value):
            return None
        match = self.layout_driver(self.by_value.get(value, ()), net)
        if match is not None:
            self.reused["function"] += 1
            self.used.add(match[0])
            return ("inst", layout_name(match[0]), match[1])
        match = self.layout_driver(self.by_value.get(value ^ self.new_values.mask, ()), net, True)
        if match is not None:
            self.reused["complement"] += 1
            self.inverters += 1
            gate = f"eco_inverter{self.inverters}"
            self.used.add(match[0])
            self.gates.append((gate, "sg13g2_inv_1", [("A", ("inst", layout_name(match[0]), match[1]))], "Y",
                               gate + "_Y", match[0]))
            return ("net", gate + "_Y")
        return None


def check_patch(patch, connections, new_points):
    """Points whose new cone, built from the layout's nets and the gates to
    add, differs from the new netlist on the random patterns."""
    values = {}

    def value(reference):
        kind, name = reference[0], reference[1]
        if kind == "const":
            return patch.new_values.mask if name == "1" else 0
        if kind == "port":
            return leaf_signature("P:" + name)
        if kind == "new":
            return leaf_signature(f"R:{register_name(name.replace(chr(92), ''))}/{reference[2]}")
        if kind == "net":
            return values[name]
        instance = name.replace(chr(92), "")
        return patch.layout_values(patch.layout.insts[instance][1][reference[2]])

    for gate, cell, inputs, output, net, _ in patch.gates:
        names, function = patch.new_values.function(cell, output)
        given = dict((pin, value(reference)) for pin, reference in inputs)
        values[net] = function(*(given[pin] for pin in names)) & patch.new_values.mask
    return [key for key, target, reference in connections
            if value(reference) != patch.new_values(new_points[key][0])]


def tree_source(netlist, hasher, net):
    """Hash of the first driver behind the buffers and inverters of a clock
    or reset pin, and whether an odd number of inverters lies between."""
    inverted = False
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, hasher(net), inverted
        kind = netlist.kind(driver[0])
        if kind not in ("buffer", "inverter"):
            return net, hasher(net), inverted
        if kind == "inverter":
            inverted = not inverted
        net = netlist.insts[driver[0]][1]["A"]


def tcl_reference(reference):
    return "{" + " ".join(reference) + "}"


def layout_sweep(layout, moved_pins, removed_registers, used):
    """Cells of the layout that drive nothing once the moved pins have left
    their nets, as the layout step's sweep finds them: gates, buffers and
    ties, and the antenna diodes of nets that lose their driver. An output
    port's point is the input of its port buffer."""
    loads = {net: set(entries) for net, entries in layout.loads.items()}
    for instance, pin in moved_pins:
        if instance == "port":
            instance, pin = layout.driver[pin][0], "A"
        loads[layout.insts[instance][1][pin]].discard((instance, pin))
    removed = set(removed_registers)
    queue = list(removed_registers)
    candidates = set()
    for instance, pin in moved_pins:
        if instance == "port":
            instance, pin = layout.driver[pin][0], "A"
        driver = layout.driver.get(layout.insts[instance][1][pin])
        if driver is not None and driver[0] != "port":
            candidates.add(driver[0])
    while queue or candidates:
        for instance in queue:
            cell, connections = layout.insts[instance]
            for pin, net in connections.items():
                if layout.cells[cell]["pins"].get(pin) == "OUTPUT":
                    for load, _ in loads.get(net, ()):
                        if layout.insts[load][0] == "sg13g2_antennanp" and load not in removed:
                            removed.add(load)
                    continue
                loads[net].discard((instance, pin))
                driver = layout.driver.get(net)
                if driver is not None and driver[0] != "port":
                    candidates.add(driver[0])
        queue = []
        for name in sorted(candidates - removed - used):
            if layout.kind(name) not in ("gate", "inverter", "buffer", "tie"):
                continue
            cell, connections = layout.insts[name]
            outputs = [net for pin, net in connections.items() if layout.cells[cell]["pins"].get(pin) == "OUTPUT"]
            if any(layout.insts[load][0] != "sg13g2_antennanp" for net in outputs for load, _ in loads.get(net, ())):
                continue
            removed.add(name)
            queue.append(name)
        candidates = set()
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--liberty", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", required=True)
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        functions = read_functions(args.liberty)
        print(f"eco_cones: reading {args.old}, {args.new} and {args.layout}")
        old = Netlist(args.old, cells)
        new = Netlist(args.new, cells)
        layout = Netlist(args.layout, cells)
        old_hash = Hasher(old)
        new_hash = Hasher(new)
        old_values = Simulator(old, old_hash, functions)
        new_values = Simulator(new, new_hash, functions)

        # Compare every point's cone
        old_points = points(old)
        new_points = points(new)
        print(f"eco_cones: comparing the cones of {len(new_points)} points")
        old_registers = registers(old)
        all_new_registers = registers(new)
        new_registers = {name: instance for name, instance in all_new_registers.items() if name not in old_registers}
        removed_registers = {name: instance for name, instance in old_registers.items()
                             if name not in all_new_registers}
        for name, instance in removed_registers.items():
            if instance not in layout.insts:
                raise InputError(f"removed register {name} is not in the layout")
        problems = []
        changed = []
        random_only = []
        alike = Counter()
        for key, (net, instance, pin, structural) in sorted(new_points.items()):
            owner = key.split(":", 1)[1].rsplit("/", 1)[0]
            if key.startswith("R:") and owner in new_registers:
                if not structural:
                    changed.append(key)
                continue
            if key not in old_points:
                problems.append(f"{key} is new, and only new registers can be added")
                continue
            old_net = old_points[key][0]
            if new_hash(net) == old_hash(old_net):
                alike["structure"] += 1
                continue
            # A pattern on which the cones differ settles it; else prove
            # them equal where the cones are small enough
            if new_values(net) == old_values(old_net):
                exact = exactly_equal(old, old_hash, old_net, new, new_hash, net, functions)
                if exact:
                    alike["every value"] += 1
                    continue
                if exact is None and active(new_values(net)):
                    alike["function"] += 1
                    random_only.append(key)
                    continue
            if structural:
                problems.append(f"the clock or reset of {key} changed")
                continue
            changed.append(key)
        # Try the points that only random patterns found alike again on
        # patterns grown from those that set a changed cone apart
        union = 0
        for key in changed:
            if key in old_points:
                union |= old_values(old_points[key][0]) ^ new_values(new_points[key][0])
        positions = [index for index in range(WIDTH) if union >> index & 1]
        seeds = positions[::max(1, len(positions) // SEEDS)][:SEEDS]
        if seeds and random_only:
            leaves = SeededLeaves(seeds, SEEDED_PATTERNS)
            old_seeded = Simulator(old, old_hash, functions, leaves, SEEDED_PATTERNS)
            new_seeded = Simulator(new, new_hash, functions, leaves, SEEDED_PATTERNS)
            for key in random_only:
                if old_seeded(old_points[key][0]) != new_seeded(new_points[key][0]):
                    alike["function"] -= 1
                    if new_points[key][3]:
                        problems.append(f"the clock or reset of {key} changed")
                    else:
                        changed.append(key)
        for key in sorted(set(old_points) - set(new_points)):
            owner = key.split(":", 1)[1].rsplit("/", 1)[0]
            if not (key.startswith("R:") and owner in removed_registers):
                problems.append(f"{key} is gone, and only registers can be removed")
        if problems:
            raise InputError("the patch changes what the layout step can't:\n  " + "\n  ".join(problems))
        print(f"eco_cones: {alike['structure']} points alike in structure, {alike['every value']} on every value "
              f"of their leaves, {alike['function']} on {WIDTH + SEEDED_PATTERNS} random patterns only")
        print(f"eco_cones: {len(changed)} changed points, {len(new_registers)} new and "
              f"{len(removed_registers)} removed registers")

        # Bring in the changed cones and the new registers' clocks and resets
        print("eco_cones: building the changed cones from the layout's nets")
        patch = Patch(old, new, layout, new_hash, new_values, new_registers, functions)
        connections = []
        moved = []
        for key in changed:
            net, instance, pin, _ = new_points[key]
            reference = patch.reference(net)
            if instance == "port":
                target = ("port", pin)
                moved.append(("port", pin))
            elif key.startswith("R:") and register_name(instance) in new_registers:
                target = ("new", layout_name(instance), pin)
            else:
                layout_instance = old_registers[register_name(instance)] if key.startswith("R:") else instance
                if not patch.in_layout(layout_instance, pin):
                    raise InputError(f"{key} has no pin in the layout")
                target = ("inst", layout_name(layout_instance), pin)
                moved.append((layout_instance, pin))
            if reference[0] == "const":
                patch.constants[reference[1]] += 1
            connections.append((key, target, reference))

        # Each new register's clock and reset come from the tree of the
        # source that drives them in the new netlist
        trees = {}
        for register, instance in sorted(new_registers.items()):
            connection = new.insts[instance][1]
            for pin in ("CLK", "RESET_B"):
                net, source, inverted = tree_source(new, new_hash, connection[pin])
                if source in ("C0", "C1"):
                    value = str(int(source == "C1") ^ int(inverted))
                    trees[(register, pin)] = (("const", value), False)
                    patch.constants[value] += 1
                elif source.startswith("P:"):
                    trees[(register, pin)] = (("port", source[2:]), inverted)
                elif source.startswith("G:") or source.startswith("R:"):
                    owner, output = (source[2:], "GCLK") if source.startswith("G:") else source[2:].rsplit("/", 1)
                    owner = old_registers.get(owner, owner)
                    if not patch.in_layout(owner, output):
                        raise InputError(f"the {pin} source of {register}, {owner}, is not in the layout")
                    trees[(register, pin)] = (("inst", layout_name(owner), output), inverted)
                    patch.used.add(owner)
                else:
                    match = patch.layout_driver(patch.by_hash.get(source, ()))
                    if match is None:
                        match = patch.layout_driver(patch.by_value.get(new_values(net), ()), net)
                    if match is None:
                        raise InputError(f"the {pin} source of {register} is not in the layout")
                    trees[(register, pin)] = (("inst", layout_name(match[0]), match[1]), inverted)
                    patch.used.add(match[0])

        # Check every new cone against the new netlist before writing it
        wrong = check_patch(patch, connections, new_points)
        if wrong:
            raise InputError(f"{len(wrong)} built cones differ from the new netlist: {', '.join(wrong[:5])}")
        print(f"eco_cones: {len(connections)} built cones agree with the new netlist on {WIDTH} patterns")

        removed = layout_sweep(layout, moved, removed_registers.values(), patch.used)
        removed_cells = sorted(name for name in removed if name not in removed_registers.values())
        ties = sum(math.ceil(count / TIE_LOADS) for count in patch.constants.values())
        added = len(patch.gates) + len(new_registers) + ties
        touched = set()
        for instance, pin in moved:
            touched.add(layout.insts[instance][1][pin] if instance != "port" else pin)
        for _, _, inputs, _, _, _ in patch.gates:
            touched.update(ref[1] for _, ref in inputs if ref[0] == "net")
        for name in removed:
            for pin, net in layout.insts[name][1].items():
                touched.add(net)
        rerouted = len(touched) + len(patch.gates) + 3 * len(new_registers)

        # Write the report
        with open(args.report, "w") as report:
            report.write(f"# written by scripts/eco_cones.py from {args.old}, {args.new} and {args.layout}\n")
            report.write(f"changed points {len(changed)}\n")
            report.write(f"new registers {len(new_registers)}\n")
            report.write(f"removed registers {len(removed_registers)}\n")
            report.write(f"gates to add {len(patch.gates)}\n")
            report.write(f"tie cells to add {ties}\n")
            report.write(f"cells to add {added}\n")
            for how in ("structure", "function", "complement"):
                report.write(f"layout nets reused by {how} {patch.reused[how]}\n")
            report.write(f"cells left driving nothing {len(removed_cells)}\n")
            report.write(f"nets to route again {rerouted}\n")
            report.write("\n# changed points\n")
            for key, target, reference in connections:
                report.write(f"{key} <- {' '.join(reference)}\n")
            report.write("\n# new registers\n")
            for register, instance in sorted(new_registers.items()):
                report.write(f"{instance} {new.insts[instance][0]}\n")
            report.write("\n# removed registers\n")
            for register, instance in sorted(removed_registers.items()):
                report.write(f"{instance} {old.insts[instance][0]}\n")
            report.write("\n# gates to add\n")
            for gate, cell, inputs, output, net, source in patch.gates:
                report.write(f"{gate} {cell} (from {source})\n")
            report.write("\n# cells left driving nothing\n")
            for name in removed_cells:
                report.write(f"{name} {layout.insts[name][0]}\n")

        # Write the edits, registers first, then the gates inputs first
        with open(args.edits, "w") as edits:
            edits.write(f"# Edits of the functional ECO, written by scripts/eco_cones.py\n")
            edits.write(f"# from {args.old} and {args.new}\n")
            edits.write("\n# Add the new registers\n")
            for register, instance in sorted(new_registers.items()):
                clock, clock_inverted = trees[(register, "CLK")]
                reset, reset_inverted = trees[(register, "RESET_B")]
                edits.write(f"eco_register {{{layout_name(instance)}}} {tcl_reference(clock)} {int(clock_inverted)} "
                            f"{tcl_reference(reset)} {int(reset_inverted)}\n")
            edits.write("\n# Remove the registers that the patch drops\n")
            for register, instance in sorted(removed_registers.items()):
                edits.write(f"eco_remove_register {{{layout_name(instance)}}}\n")
            edits.write("\n# Add the gates of the changed cones\n")
            for gate, cell, inputs, output, net, source in patch.gates:
                pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in inputs)
                edits.write(f"eco_gate {gate} {cell} {{{pins}}} {output} {net}\n")
            edits.write("\n# Move each changed point onto its new cone\n")
            for key, target, reference in connections:
                edits.write(f"eco_connect {tcl_reference(target)} {tcl_reference(reference)}\n")

        print(f"eco_cones: {len(patch.gates)} gates and {ties} tie cells to add; layout nets reused by structure "
              f"{patch.reused['structure']}, by function {patch.reused['function']}, "
              f"by complement {patch.reused['complement']}")
        print(f"eco_cones: {len(removed_cells)} cells left driving nothing, about {rerouted} nets to route again")
        print(f"eco_cones: estimate cells_added {added} cells_removed {len(removed_cells) + len(removed_registers)}"
              f" nets_rerouted {rerouted}")
    except (InputError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"eco_cones: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
