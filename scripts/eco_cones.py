#!/usr/bin/env python3
"""ECO edit file from the resynthesized netlist

Traces the fan-in cone of every changed or new register in the resynthesized netlist, back through
combinational cells to registers, macros, top-level ports and constants, and writes the Tcl edit file
that flow/eco_edit.tcl applies to the routed database of the previous release. Gate and net names
differ between the two syntheses, and register names do not. Where a net of the cone computes the same
function of the same registers as a net of the database, by structure, the database's net is taken
and the cone stops there.
"""
import argparse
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
        self.tables = {}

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
        netlist = self.netlist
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
    parser.add_argument("--no-reuse", action="store_true", help="trace every cone to registers, ports and constants")
    parser.add_argument("--output", required=True)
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
            found.setdefault(re.sub(r"\$_[A-Z0-9_]+_$", "", name), name)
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

    # Number the database's nets by structure
    base_signatures = Signatures(base, symmetric)
    eco_signatures = Signatures(eco, symmetric)
    eco_signatures.numbers = base_signatures.numbers
    eco_signatures.inverse = base_signatures.inverse
    reusable = {}
    if not args.no_reuse:
        for net, (name, pin) in base.driver.items():
            cell = base.instances[name][0]
            if library.is_buffer(cell) or library.constant(cell) is not None:
                continue
            reusable.setdefault(base_signatures.of(net), (name, pin))
        for bit, (net, direction) in base.ports.items():
            if direction == "input":
                reusable.setdefault(base_signatures.of(net), ("port", bit))
        progress(f"{len(reusable)} nets of the database numbered by structure")

    # Trace the cones
    new_names = {eco_registers[name] for name in new}
    base_names = set(base.instances)
    cells = []
    nets = {}
    references = {}
    counter = [0]

    def hierarchy(name):
        return name.rsplit("/", 1)[0] + "/" if "/" in name else ""

    def reference(net, user):
        """Tcl reference to the net of the database or of the edit that carries this net's value."""
        if net in references:
            return references[net]
        leaf = eco_signatures.key_of_leaf(net)
        driver = eco.driver.get(net)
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
        else:
            found = reusable.get(eco_signatures.of(net)) if not args.no_reuse else None
            if found is not None and found[0] == "port":
                result = ("port", found[1])
            elif found is not None:
                result = ("pin", found[0], found[1])
            else:
                name, pin = driver
                cell, pins = eco.instances[name]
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
    targets = [(eco_registers[register], "changed") for register in listed["changed"]]
    targets += [(eco_registers[register], "new") for register in new]
    drives = []
    for name, kind in targets:
        cell, pins = eco.instances[name]
        if "D" not in pins:
            fail(f"register {name} has no D pin")
        drives.append((name, reference(pins["D"], name)))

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
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    main()
