#!/usr/bin/env python3
"""ECO edit file from the resynthesized netlist

Traces the fan-in cone of every changed or new register in the resynthesized netlist, back through
combinational cells to registers, macros, top-level ports and constants, and writes the Tcl edit file
that flow/eco_edit.tcl applies to the routed database of the previous release. Gate and net names
differ between the two syntheses, and register names do not. Where a net of the cone computes the same
function of the same registers as a net of the database, the database's net is taken and the cone
stops there. Random simulation of both netlists proposes these matches, and the equivalence proofs of
the edited netlist decide them.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
SIZE_SUFFIX = re.compile(r"_\d+$")


def progress(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_cones: ERROR: {message}")


# Cell library

class Library:
    def __init__(self):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        self.sequential = set()
        self.bus_width = defaultdict(dict)
        self.clock_pins = defaultdict(set)
        self.tables = {}
        self.evaluators = {}

    def read_lef(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                match = re.match(r"(.+)\[(\d+)\]$", pin)
                if match:
                    base, index = match.group(1), int(match.group(2))
                    self.bus_width[macro][base] = max(self.bus_width[macro].get(base, 0), index + 1)
            elif words[0] == "DIRECTION" and macro and pin:
                self.directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def read_liberty(self, path):
        cell = pin = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', stripped)
            if match:
                pin = match.group(1)
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                self.sequential.add(cell)
            if pin and re.match(r"clock\s*:\s*true\b", stripped):
                self.clock_pins[cell].add(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and pin:
                self.functions[cell][pin] = match.group(1)

    def known(self, cell):
        return cell in self.directions

    def outputs(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "output"]

    def inputs(self, cell):
        return sorted(pin for pin, direction in self.directions[cell].items() if direction == "input")

    def is_macro(self, cell):
        return not cell.startswith("sg13g2_")

    def constant(self, cell):
        for pin in self.outputs(cell):
            function = self.functions[cell].get(pin, "").strip()
            if function in ("0", "1"):
                return int(function)
            if pin in ("L_HI", "L_LO"):
                return 1 if pin == "L_HI" else 0
        return None

    def truth_table(self, cell):
        if cell not in self.tables:
            self.tables[cell] = self.evaluate(cell)
        return self.tables[cell]

    def evaluate(self, cell):
        outputs = self.outputs(cell)
        if cell in self.sequential or len(outputs) != 1 or outputs[0] not in self.functions[cell]:
            return None, None
        inputs = self.inputs(cell)
        rows = 1 << len(inputs)
        variables = {}
        for position, pin in enumerate(inputs):
            variables[pin] = sum(1 << row for row in range(rows) if row >> position & 1)
        expression = self.functions[cell][outputs[0]]
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        if set(re.findall(r"[A-Za-z_]\w*", expression)) - set(inputs):
            fail(f"the function of {cell} names a pin that is no input")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"variables['{m.group(1)}']", expression)
        value = eval(expression, {"variables": variables}) & ((1 << rows) - 1)
        return inputs, value

    def evaluator(self, cell, output):
        """Bitwise function of one output over integers that hold a vector each, with its input pins."""
        key = (cell, output)
        if key not in self.evaluators:
            expression = self.functions[cell].get(output)
            if cell in self.sequential or expression is None:
                fail(f"{cell}.{output} has no combinational function")
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            if set(inputs) - set(self.inputs(cell)):
                fail(f"the function of {cell}.{output} names a pin that is no input")
            body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            function = eval(f"lambda mask, {', '.join(inputs)}: ({body}) & mask") if inputs else None
            self.evaluators[key] = (inputs, function)
        return self.evaluators[key]

    def is_buffer(self, cell):
        inputs, value = self.truth_table(cell)
        return inputs is not None and len(inputs) == 1 and value == 0b10

    def is_inverter(self, cell):
        inputs, value = self.truth_table(cell)
        return inputs is not None and len(inputs) == 1 and value == 0b01

    def symmetric_classes(self, cell):
        """Input pins in groups that can be exchanged without changing the function."""
        inputs, value = self.truth_table(cell)
        if inputs is None:
            return [[pin] for pin in self.inputs(cell)]
        rows = 1 << len(inputs)

        def swapped(first, second):
            result = 0
            for row in range(rows):
                a, b = row >> first & 1, row >> second & 1
                other = row & ~(1 << first) & ~(1 << second) | (b << first) | (a << second)
                result |= (value >> other & 1) << row
            return result

        classes = []
        for position, pin in enumerate(inputs):
            for group in classes:
                if swapped(inputs.index(group[0]), position) == value:
                    group.append(pin)
                    break
            else:
                classes.append([pin])
        return classes


# Structural netlist

class Netlist:
    """A flat view of a gate netlist: leaf instances, their pins and the nets between them."""

    def __init__(self, library):
        self.library = library
        self.parent = []
        self.net_names = []
        self.instances = {}
        self.ports = {}
        self.constants = {}

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.net_names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def read(self, path, top):
        modules = parse_modules(path)
        if top not in modules:
            fail(f"{path} has no module {top}")
        ports = {}
        for name in modules[top]["ports"]:
            for bit in modules[top]["bits"][name]:
                ports[bit] = self.new_net(bit)
                self.ports[bit] = (ports[bit], modules[top]["directions"][name])
        self.flatten(modules, top, "", ports)
        self.index()

    def flatten(self, modules, module_name, prefix, bound):
        module = modules[module_name]
        local = dict(bound)

        def net_of(bit):
            if bit not in local:
                local[bit] = self.new_net(prefix + bit)
            return local[bit]

        def constant_net(value):
            key = ("constant", value)
            if key not in local:
                local[key] = self.new_net(f"{prefix}1'b{value}")
                self.constants[local[key]] = value
            return local[key]

        def resolve(bits):
            return [constant_net(bit[1]) if isinstance(bit, tuple) else net_of(bit) for bit in bits]

        for left, right in module["assigns"]:
            left_nets, right_nets = resolve(expand(left, module)), resolve(expand(right, module))
            if len(left_nets) != len(right_nets):
                fail(f"assign of unequal widths in module {module_name}")
            for a, b in zip(left_nets, right_nets):
                self.union(a, b)

        for cell, name, connections in module["instances"]:
            if cell in modules:
                child = modules[cell]
                child_bound = {}
                for pin, expression in connections:
                    bits = resolve(expand(expression, module))
                    child_bits = child["bits"].get(pin)
                    if child_bits is None:
                        fail(f"module {cell} has no port {pin}")
                    if len(bits) != len(child_bits):
                        fail(f"{prefix}{name}.{pin}: {len(bits)} bits against {len(child_bits)}")
                    for child_bit, net in zip(child_bits, bits):
                        child_bound[child_bit] = net
                self.flatten(modules, cell, f"{prefix}{name}/", child_bound)
                continue
            if not self.library.known(cell):
                fail(f"cell {cell} of {prefix}{name} is in no LEF")
            pins = {}
            for pin, expression in connections:
                bits = resolve(expand(expression, module))
                width = self.library.bus_width[cell].get(pin)
                if width is None:
                    if len(bits) > 1:
                        fail(f"{prefix}{name}.{pin} takes {len(bits)} bits")
                    if bits:
                        pins[pin] = bits[0]
                else:
                    if len(bits) != width:
                        fail(f"{prefix}{name}.{pin} takes {len(bits)} bits against {width}")
                    for index, net in zip(range(width - 1, -1, -1), bits):
                        pins[f"{pin}[{index}]"] = net
            self.instances[prefix + name] = (cell, pins)

    def index(self):
        """Drivers and loads of every net, after the assigns have joined nets."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = set(self.library.outputs(cell))
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if pin in outputs:
                    if net in self.driver:
                        fail(f"net {self.net_names[net]} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = {}
        for bit, (net, direction) in self.ports.items():
            net = self.find(net)
            self.ports[bit] = (net, direction)
            if direction == "input":
                self.port_of[net] = bit
        self.constants = {self.find(net): value for net, value in self.constants.items()}

    def registers(self):
        return {name for name, (cell, _) in self.instances.items() if cell in self.library.sequential}


def parse_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word) if word not in KEYWORDS else ("kw", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ("kw", "module"):
            fail(f"{path}: expected a module at token {position}")
        module, position = parse_module(tokens, position + 1)
        modules[module["name"]] = module
    return modules


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def parse_module(tokens, position):
    module = {"name": tokens[position][1], "ports": [], "ranges": {}, "directions": {}, "bits": {},
              "assigns": [], "instances": []}
    position += 1
    if tokens[position] == ("sym", "("):
        position += 1
        while tokens[position] != ("sym", ")"):
            if tokens[position][0] == "id":
                module["ports"].append(tokens[position][1])
            position += 1
        position += 1
    if tokens[position] != ("sym", ";"):
        fail(f"module {module['name']}: no ';' after the header")
    position += 1

    def read_range(position):
        if tokens[position] == ("sym", "["):
            msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
            return (msb, lsb), position + 5
        return None, position

    while tokens[position] != ("kw", "endmodule"):
        kind, value = tokens[position]
        if kind == "kw" and value in ("input", "output", "inout", "wire", "tri"):
            position += 1
            declared, position = read_range(position)
            while tokens[position] != ("sym", ";"):
                if tokens[position][0] == "id":
                    name = tokens[position][1]
                    module["ranges"][name] = declared
                    if value != "wire":
                        module["directions"][name] = value
                position += 1
            position += 1
        elif kind == "kw" and value == "assign":
            end = position
            while tokens[end] != ("sym", ";"):
                end += 1
            equals = tokens.index(("sym", "="), position)
            module["assigns"].append((tokens[position + 1:equals], tokens[equals + 1:end]))
            position = end + 1
        elif kind == "id":
            cell, name = value, tokens[position + 1][1]
            position += 2
            if tokens[position] != ("sym", "("):
                fail(f"module {module['name']}: instance {name} has no pin list")
            position += 1
            connections = []
            while tokens[position] != ("sym", ")"):
                if tokens[position] == ("sym", "."):
                    pin = tokens[position + 1][1]
                    position += 3
                    depth, start = 1, position
                    while depth:
                        if tokens[position] == ("sym", "("):
                            depth += 1
                        elif tokens[position] == ("sym", ")"):
                            depth -= 1
                        position += 1
                    connections.append((pin, tokens[start:position - 1]))
                elif tokens[position] == ("sym", ","):
                    position += 1
                else:
                    fail(f"module {module['name']}: instance {name} connects by position")
            position += 1
            if tokens[position] != ("sym", ";"):
                fail(f"module {module['name']}: no ';' after instance {name}")
            position += 1
            module["instances"].append((cell, name, connections))
        else:
            fail(f"module {module['name']}: unexpected {value}")
    for name, declared in module["ranges"].items():
        module["bits"][name] = bits_of(name, declared)
    return module, position + 1


def bits_of(name, declared):
    if declared is None:
        return [name]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(expression, module):
    """Bits of a connection, most significant first; constants are ('constant', value)."""
    bits = []
    position = 0
    while position < len(expression):
        kind, value = expression[position]
        if kind == "sym" and value in "{},":
            position += 1
        elif kind == "num":
            match = re.match(r"(\d+)'[bB]([01_]+)$", value)
            if not match:
                fail(f"constant {value} is not binary")
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            bits.extend(("constant", int(digit)) for digit in digits)
            position += 1
        elif kind == "id":
            if position + 1 < len(expression) and expression[position + 1] == ("sym", "["):
                first = int(expression[position + 2][1])
                if expression[position + 3] == ("sym", ":"):
                    last = int(expression[position + 4][1])
                    position += 6
                else:
                    last = first
                    position += 4
                step = -1 if first >= last else 1
                bits.extend(f"{value}[{index}]" for index in range(first, last + step, step))
            else:
                bits.extend(module["bits"].get(value, [value]))
                position += 1
        else:
            fail(f"unexpected {value} in a connection")
    return bits


def leaf_key(netlist, net):
    """What a net is if a trace stops at it: a port, constant, register or macro output, or None."""
    if net in netlist.port_of:
        return ("port", netlist.port_of[net])
    if net in netlist.constants:
        return ("constant", netlist.constants[net])
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", netlist.net_names[net])
    name, pin = driver
    cell = netlist.instances[name][0]
    library = netlist.library
    if cell in library.sequential or library.is_macro(cell):
        return ("register", name, pin)
    value = library.constant(cell)
    if value is not None:
        return ("constant", value)
    return None


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Structural signatures

class Signatures:
    """Numbers each net by the function that it computes, in structure, of registers, macros, ports
    and constants. Buffers pass their input's number through, and so do inverter pairs."""

    def __init__(self, netlist, symmetric):
        self.netlist = netlist
        self.symmetric = symmetric
        self.numbers = {}
        self.of_net = {}
        self.inverse = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def key_of_leaf(self, net):
        return leaf_key(self.netlist, net)

    def of(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.of_net:
                stack.pop()
                continue
            leaf = self.key_of_leaf(net)
            if leaf is not None:
                self.of_net[net] = self.number(leaf)
                stack.pop()
                continue
            name, _ = self.netlist.driver[net]
            cell, pins = self.netlist.instances[name]
            inputs = self.netlist.library.inputs(cell)
            missing = [pins[pin] for pin in inputs if pin in pins and pins[pin] not in self.of_net]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            for pin in inputs:
                if pin not in pins:
                    fail(f"input {pin} of {name} is unconnected")
            if self.netlist.library.is_buffer(cell):
                self.of_net[net] = self.of_net[pins[inputs[0]]]
                continue
            if self.netlist.library.is_inverter(cell):
                inner = self.of_net[pins[inputs[0]]]
                if inner in self.inverse:
                    self.of_net[net] = self.inverse[inner]
                else:
                    self.of_net[net] = self.number(("inverter", inner))
                    self.inverse[self.of_net[net]] = inner
                continue
            groups = tuple(tuple(sorted(self.of_net[pins[pin]] for pin in group)) for group in self.symmetric(cell))
            self.of_net[net] = self.number((SIZE_SUFFIX.sub("", cell), groups))
        return self.of_net[start]


# Simulation signatures

class Stimulus:
    """Random vectors of the leaves, one bit a vector, the same for both netlists.

    The bits of one register word or port share a value class in each vector. Half the vectors take
    random bits and the rest one of eight corner values (0, 1, -1, -2 and the largest and smallest
    signed values and their neighbours), because random words almost never meet the boundary at
    which a comparison or saturation of the old and the new design part.
    """

    def __init__(self, width, seed, leaves):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.words = {}
        self.classes = {}
        for key in leaves:
            stem, index = self.word(key)
            self.words[stem] = max(self.words.get(stem, 0), index + 1)

    def random(self, text):
        digest = hashlib.shake_256(f"{self.seed} {text}".encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

    @staticmethod
    def word(key):
        if key[0] == "port":
            text = f"port {key[1]}"
        elif key[2] in ("Q", "Q_N"):
            text = f"register {key[1]}"
        else:
            text = f"register {key[1]} {key[2]}"
        match = re.match(r"(.*)\[(\d+)\]$", text)
        return (match.group(1), int(match.group(2))) if match else (text, 0)

    def value_classes(self, stem):
        """Vectors in which the word takes random bits, and for each corner value its vectors."""
        if stem not in self.classes:
            selectors = [self.random(f"class {stem} {bit}") for bit in range(4)]
            corners = []
            for corner in range(8):
                vectors = selectors[3]
                for bit in range(3):
                    vectors &= selectors[bit] if corner >> bit & 1 else ~selectors[bit]
                corners.append(vectors & self.mask)
            self.classes[stem] = (~selectors[3] & self.mask, corners)
        return self.classes[stem]

    def leaf_value(self, key):
        if key[0] == "constant":
            return self.mask if key[1] else 0
        if key[0] == "register":
            key = ("register", register_name(key[1]), key[2])
            if key[2] == "Q_N":
                return ~self.leaf_value(key[:2] + ("Q",)) & self.mask
        stem, index = self.word(key)
        size = self.words.get(stem, index + 1)
        top = 1 << (size - 1)
        corners = [0, 1, -1, -2, top - 1, top - 2, top, top + 1]
        random_vectors, corner_vectors = self.value_classes(stem)
        value = self.random(f"bit {stem} {index}") & random_vectors
        for corner, vectors in zip(corners, corner_vectors):
            if corner >> index & 1:
                value |= vectors
        return value


class Simulation:
    """Values of the nets of one netlist over the vectors of a stimulus."""

    def __init__(self, netlist, stimulus, tag):
        self.netlist = netlist
        self.stimulus = stimulus
        self.tag = tag
        self.mask = stimulus.mask
        self.values = {}

    def leaf_value(self, key):
        if key[0] in ("constant", "port", "register"):
            return self.stimulus.leaf_value(key)
        return self.stimulus.random(f"{self.tag} {key}")

    def of(self, start):
        netlist = self.netlist
        library = netlist.library
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            leaf = leaf_key(netlist, net)
            if leaf is not None:
                self.values[net] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, output = netlist.driver[net]
            cell, pins = netlist.instances[name]
            inputs, function = library.evaluator(cell, output)
            for pin in inputs:
                if pin not in pins:
                    fail(f"input {pin} of {name} is unconnected")
            missing = [pins[pin] for pin in inputs if pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.values[net] = function(self.mask, *(self.values[pins[pin]] for pin in inputs))
        return self.values[start]


def combinational_fanout(netlist, starts):
    """Nets that the start nets reach through combinational cells, the start nets included."""
    library = netlist.library
    seen = set(starts)
    queue = sorted(seen)
    while queue:
        net = queue.pop()
        for name, _ in netlist.loads.get(net, ()):
            cell, pins = netlist.instances[name]
            if cell in library.sequential or library.is_macro(cell):
                continue
            for output in library.outputs(cell):
                driven = pins.get(output)
                if driven is not None and driven not in seen:
                    seen.add(driven)
                    queue.append(driven)
    return seen


def combinational_fanin(netlist, starts):
    """Nets that reach the start nets through combinational cells, the start nets included."""
    seen = set(starts)
    queue = sorted(seen)
    while queue:
        net = queue.pop()
        if leaf_key(netlist, net) is not None:
            continue
        cell, pins = netlist.instances[netlist.driver[net][0]]
        for pin in netlist.library.inputs(cell):
            if pins.get(pin) is not None and pins[pin] not in seen:
                seen.add(pins[pin])
                queue.append(pins[pin])
    return seen


# Edit file

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco-netlist", required=True, help="resynthesized netlist, hierarchical")
    parser.add_argument("--base-netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--registers", required=True, help="changed, new and removed registers with reasons")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="esno")
    parser.add_argument("--match", choices=("function", "structure", "none"), default="function",
                        help="take nets of the database that compute the same function by simulation, "
                             "by structure alone, or none")
    parser.add_argument("--vectors", type=int, default=4096, help="random vectors of the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--matches", help="list of the matched nets, written beside the edit file")
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read_lef(path)
    for path in args.liberty:
        library.read_liberty(path)
    symmetric_cache = {}

    def symmetric(cell):
        if cell not in symmetric_cache:
            symmetric_cache[cell] = library.symmetric_classes(cell)
        return symmetric_cache[cell]

    # Read both netlists
    progress(f"reading {args.eco_netlist}")
    eco = Netlist(library)
    eco.read(args.eco_netlist, args.top)
    progress(f"{len(eco.instances)} cells in the resynthesized netlist")
    progress(f"reading {args.base_netlist}")
    base = Netlist(library)
    base.read(args.base_netlist, args.top)
    progress(f"{len(base.instances)} cells in the database's netlist")

    # Read the register list
    listed = {"changed": [], "new": [], "removed": []}
    for number, line in enumerate(open(args.registers), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3 or words[0] not in listed:
            fail(f"{args.registers}:{number}: expected 'changed|new|removed NAME reason'")
        listed[words[0]].append(words[1])

    # Compare register names
    def by_name(netlist):
        found = {}
        for name in netlist.registers():
            found.setdefault(register_name(name), name)
        return found

    eco_registers, base_registers = by_name(eco), by_name(base)
    new = sorted(set(eco_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(eco_registers))
    progress(f"registers: {len(eco_registers)} resynthesized, {len(base_registers)} in the database, "
             f"{len(new)} new, {len(removed)} removed")
    problems = []
    for kind, found in (("new", new), ("removed", removed)):
        if sorted(listed[kind]) != found:
            problems.append(f"{kind} registers by name: {found}, listed: {sorted(listed[kind])}")
    for name in listed["changed"]:
        if name not in eco_registers or name not in base_registers:
            problems.append(f"changed register {name} is not in both netlists")
    if problems:
        fail("the register list disagrees with the netlists:\n  " + "\n  ".join(problems))

    new_names = {eco_registers[name] for name in new}
    base_names = set(base.instances)
    targets = [(eco_registers[register], "changed") for register in listed["changed"]]
    targets += [(eco_registers[register], "new") for register in new]
    roots = []
    for name, kind in targets:
        cell, pins = eco.instances[name]
        if "D" not in pins:
            fail(f"register {name} has no D pin")
        roots.append(pins["D"])

    def base_reference(net):
        if net in base.port_of:
            return ("port", base.port_of[net])
        return ("pin",) + base.driver[net]

    # Number the database's nets by structure
    eco_signatures = Signatures(eco, symmetric)
    reusable = {}
    if args.match == "structure":
        base_signatures = Signatures(base, symmetric)
        eco_signatures.numbers = base_signatures.numbers
        eco_signatures.inverse = base_signatures.inverse
        for net, (name, pin) in base.driver.items():
            cell = base.instances[name][0]
            if library.is_buffer(cell) or library.constant(cell) is not None:
                continue
            reusable.setdefault(base_signatures.of(net), base_reference(net))
        for bit, (net, direction) in base.ports.items():
            if direction == "input":
                reusable.setdefault(base_signatures.of(net), base_reference(net))
        progress(f"{len(reusable)} nets of the database numbered by structure")

    # Simulate both netlists from the leaves of the cones
    # Leaves are matched by register, macro and port name. A signature that is constant over every
    # vector is never matched, because it cannot tell a rarely active net from a tie.
    if args.vectors <= 0 or args.vectors % 8:
        fail("--vectors must be a positive multiple of 8")
    leaves = set()
    for netlist in (eco, base):
        for net in list(netlist.driver) + list(netlist.port_of):
            key = leaf_key(netlist, net)
            if key is not None and key[0] in ("register", "port"):
                leaves.add(key if key[0] == "port" else ("register", register_name(key[1]), key[2]))
    stimulus = Stimulus(args.vectors, args.seed, sorted(leaves))
    eco_simulation = Simulation(eco, stimulus, "resynthesized")
    base_simulation = Simulation(base, stimulus, "database")
    mask = stimulus.mask
    table = {}
    if args.match == "function":

        def normal_key(netlist, net):
            key = leaf_key(netlist, net)
            if key is None or key[0] not in ("register", "port"):
                return None
            return key if key[0] == "port" else ("register", register_name(key[1]), key[2])

        cone = combinational_fanin(eco, roots)
        cone_leaves = {normal_key(eco, net) for net in cone} - {None}
        base_leaves = {net for net in list(base.driver) + list(base.port_of) if normal_key(base, net) in cone_leaves}
        fanout = combinational_fanout(base, base_leaves)

        # Keep clock and scan enable trees and the fan-out of removed registers out of the matches
        # A removed register's fan-out would be left undriven, and a load on a clock or scan enable tree
        # would change its balance.
        tree_pins = []
        for name, (cell, pins) in base.instances.items():
            for pin in library.clock_pins[cell] | ({"SCE"} if cell in library.sequential else set()):
                if pins.get(pin) is not None:
                    tree_pins.append(pins[pin])
        excluded = combinational_fanin(base, tree_pins)
        removed_outputs = [net for net, (name, _) in base.driver.items()
                           if register_name(name) in removed]
        excluded |= combinational_fanout(base, removed_outputs)

        candidates = {}
        for net in fanout:
            if net in excluded or net in base.constants:
                continue
            value = base_simulation.of(net)
            if value in (0, mask):
                continue
            driver = base.driver.get(net)
            repeater = driver is not None and library.is_buffer(base.instances[driver[0]][0])
            preference = (repeater, base.net_names[net])
            if value not in candidates or preference < candidates[value][0]:
                candidates[value] = (preference, net)
        table = {value: base_reference(net) for value, (_, net) in candidates.items()}
        progress(f"{len(cone_leaves)} leaves of the cones, {len(fanout)} nets of the database in their fan-out, "
                 f"{len(excluded & fanout)} of them on clock, scan enable or removed registers' trees, "
                 f"{len(table)} signatures over {args.vectors} vectors")

    def is_leaf(net):
        return leaf_key(eco, net) is not None

    def through_buffers(net):
        while not is_leaf(net):
            cell, pins = eco.instances[eco.driver[net][0]]
            if not library.is_buffer(cell):
                break
            net = pins[library.inputs(cell)[0]]
        return net

    def match_of(net):
        """Reference to a net of the database with the same function, or None."""
        if args.match == "structure":
            return reusable.get(eco_signatures.of(net))
        if args.match == "function":
            value = eco_simulation.of(net)
            if value not in (0, mask):
                return table.get(value)
        return None

    def complement_of(net):
        if args.match != "function":
            return None
        value = eco_simulation.of(net)
        return table.get(~value & mask) if value not in (0, mask) else None

    def copied(cuts, matching=True):
        """Nets that the edit builds anew, in order from the registers, and its cell count."""
        order, seen, inverters = [], set(), set()
        stack = list(reversed(roots))
        while stack:
            net = through_buffers(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if is_leaf(net) or matching and match_of(net) is not None:
                continue
            if net in cuts:
                inverters.add(complement_of(net))
                continue
            order.append(net)
            cell, pins = eco.instances[eco.driver[net][0]]
            stack.extend(pins[pin] for pin in reversed(library.inputs(cell)) if pin in pins)
        return order, len(order) + len(inverters)

    # Cut the cone at a complement through an inverter where that builds fewer cells
    cuts = set()
    plain_cost = copied(cuts, matching=False)[1]
    order, cost = copied(cuts)
    current = set(order)
    for net in order:
        if net not in current or complement_of(net) is None:
            continue
        trial_order, trial_cost = copied(cuts | {net})
        if trial_cost < cost:
            cuts.add(net)
            current, cost = set(trial_order), trial_cost

    # Trace the cones
    cells = []
    nets = {}
    references = {}
    inverters = {}
    matched = {}
    counter = [0]

    def hierarchy(name):
        return name.rsplit("/", 1)[0] + "/" if "/" in name else ""

    def reference(net, user):
        """Tcl reference to the net of the database or of the edit that carries this net's value."""
        if net in references:
            return references[net]
        leaf = leaf_key(eco, net)
        driver = eco.driver.get(net)
        found = None if leaf is not None else match_of(net)
        if leaf is not None and leaf[0] == "constant":
            result = ("tie", str(leaf[1]))
        elif leaf is not None and leaf[0] == "register" and driver[0] in new_names:
            result = ("new", nets.setdefault(net, f"{hierarchy(driver[0])}eco_q{len(nets)}"))
        elif leaf is not None and leaf[0] == "port":
            result = ("port", leaf[1])
        elif leaf is not None and leaf[0] == "register":
            if driver[0] not in base_names:
                fail(f"{driver[0]} feeds the cone of {user} and is not in the database")
            result = ("pin", driver[0], driver[1])
        elif leaf is not None:
            fail(f"net {eco.net_names[net]} in the cone of {user} has no driver")
        elif library.is_buffer(eco.instances[driver[0]][0]):
            cell, pins = eco.instances[driver[0]]
            result = reference(pins[library.inputs(cell)[0]], user)
        elif found is not None:
            result = found
            matched[net] = found
        elif net in cuts:
            source = complement_of(net)
            matched[net] = ("not",) + source
            if source not in inverters:
                counter[0] += 1
                instance = f"{hierarchy(driver[0])}eco_cell{counter[0]}"
                inverters[source] = ("new", f"{hierarchy(driver[0])}eco_net{counter[0]}")
                cells.append((instance, "sg13g2_inv_1", [("A", source)], ("Y", inverters[source])))
            result = inverters[source]
        else:
            name, pin = driver
            cell, pins = eco.instances[name]
            for input_pin in library.inputs(cell):
                if input_pin not in pins:
                    fail(f"input {input_pin} of {name} is unconnected")
            counter[0] += 1
            instance = f"{hierarchy(name)}eco_cell{counter[0]}"
            net_name = f"{hierarchy(name)}eco_net{counter[0]}"
            result = ("new", net_name)
            references[net] = result
            connections = [(input_pin, reference(pins[input_pin], user)) for input_pin in library.inputs(cell)]
            cells.append((instance, cell, connections, (pin, result)))
        references[net] = result
        return result

    # Pick the scan and clock neighbour of each new register
    # It is a register of the database with the same name up to the last index, on the same clock
    # and reset nets in the resynthesized netlist, and the nearest index.
    def neighbour(register):
        name = eco_registers[register]
        cell, pins = eco.instances[name]
        match = re.match(r"(.*)\[(\d+)\]$", register)
        if not match:
            fail(f"new register {register} has no index")
        stem, index = match.group(1), int(match.group(2))
        candidates = []
        for other, other_name in base_registers.items():
            other_match = re.match(r"(.*)\[(\d+)\]$", other)
            if not other_match or other_match.group(1) != stem or other not in eco_registers:
                continue
            other_pins = eco.instances[eco_registers[other]][1]
            if all(eco_signatures.of(other_pins.get(pin)) == eco_signatures.of(pins.get(pin))
                   for pin in ("CLK", "RESET_B")):
                candidates.append((abs(int(other_match.group(2)) - index), other))
        if not candidates:
            fail(f"new register {register} has no neighbour on its clock and reset")
        return base_registers[min(candidates)[1]]

    lines = []
    flops = []
    for register in new:
        name = eco_registers[register]
        cell, pins = eco.instances[name]
        q = ("new", nets.setdefault(pins["Q"], f"{hierarchy(name)}eco_q{len(nets)}"))
        references[pins["Q"]] = q
        flops.append((name, cell, neighbour(register), q))
    drives = [(name, reference(root, name)) for (name, _), root in zip(targets, roots)]

    # Write the edit file
    def word(result):
        return "{" + " ".join(result) + "}"

    lines.append("# ECO edits, written by scripts/eco_cones.py")
    lines.append(f"# {len(cells)} cone cells, {len(flops)} new registers, {len(listed['changed'])} changed, "
                 f"{len(removed)} removed")
    lines.append("eco_begin")
    lines.append("")
    lines.append("# Add the new registers beside their neighbours")
    for name, cell, neighbour_name, q in flops:
        lines.append(f"eco_add_register {tcl_word(name)} {cell} {tcl_word(neighbour_name)} {tcl_word(q[1])}")
    lines.append("")
    lines.append("# Add the cone cells")
    for instance, cell, connections, (pin, result) in cells:
        pairs = " ".join(f"{input_pin} {word(ref)}" for input_pin, ref in connections)
        lines.append(f"eco_add_cell {tcl_word(instance)} {cell} {pin} {tcl_word(result[1])} {{{pairs}}}")
    lines.append("")
    lines.append("# Connect the D pins of changed and new registers")
    for name, ref in drives:
        lines.append(f"eco_connect_d {tcl_word(name)} {word(ref)}")
    lines.append("")
    lines.append("# Remove the registers that the patch drops")
    for register in removed:
        lines.append(f"eco_remove_register {tcl_word(base_registers[register])}")
    lines.append("")
    lines.append("eco_sweep")
    lines.append("eco_end")
    open(args.output, "w").write("\n".join(lines) + "\n")

    # Report the budget
    by_master = defaultdict(int)
    for _, cell, _, _ in cells:
        by_master[cell] += 1
    reused = sum(1 for _, ref in drives if ref[0] == "pin")
    progress(f"{len(cells)} cone cells, {len(flops)} new registers, {len(removed)} removed registers, "
             f"{len(listed['changed'])} changed registers ({reused} D pins on nets of the database)")
    for cell in sorted(by_master):
        progress(f"  {by_master[cell]:4d} {cell}")
    if len(cells) != cost:
        fail(f"the trace built {len(cells)} cells against {cost} planned")
    if args.matches:
        with open(args.matches, "w") as report:
            for net in sorted(matched, key=lambda net: eco.net_names[net]):
                ones = bin(eco_simulation.of(net)).count("1") if args.match == "function" else ""
                report.write(f"{eco.net_names[net]} {' '.join(matched[net])} {ones}\n")
    complements = sum(1 for found in matched.values() if found[0] == "not")
    progress(f"matching by {args.match}: {len(matched) - complements} nets of the cones taken from the database, "
             f"{complements} more through {len(inverters)} inverters, {len(cells)} cone cells against {plain_cost} "
             f"without matching, {plain_cost - len(cells)} saved")
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    main()
