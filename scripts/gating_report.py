#!/usr/bin/env python3
# Clock gating report
import argparse
import re
import sys
from collections import defaultdict

# Units by instance name, first match wins
UNITS = [
    (r"g_lane\[(\d+)\]\.u_lane_reset\.", "reset synchronizers"),
    (r"g_lane\[(\d+)\]\.u_lane/u_input\.", "lane {} input"),
    (r"g_lane\[(\d+)\]\.u_lane/u_timing\.", "lane {} timing"),
    (r"g_lane\[(\d+)\]\.u_lane/u_carrier\.", "lane {} carrier"),
    (r"g_lane\[(\d+)\]\.u_lane/u_moment\.", "lane {} moment"),
    (r"g_lane\[(\d+)\]\.u_lane/u_context\.", "lane {} context"),
    (r"g_lane\[(\d+)\]\.u_lane/u_(context|moment)_sram\.", "lane {} SRAM read"),
    (r"g_lane\[(\d+)\]\.u_lane/u_records\.", "lane {} records"),
    (r"g_lane\[(\d+)\]\.u_lane/", "lane {} control"),
    (r"u_estimator/", "estimator"),
    (r"u_report/", "report"),
    (r"u_result_fifo/", "result FIFO"),
    (r"u_cfg_decode/u_table\.", "constellation table"),
    (r"u_cfg_decode/", "configuration decoder"),
    (r"u_wb_pipe/", "pass-through"),
    (r"u_\w*reset\w*\.", "reset synchronizers"),
]


class InputError(Exception):
    pass


class ConstantClock(InputError):
    pass


def progress(text):
    print(f"gating_report: {text}", file=sys.stderr, flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(\s*"?([^()"]*?)"?\s*\)\s*\{'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;'
    r'|(\{)|(\})',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = []
        self.storage = False
        self.gate = False
        self.gate_clock = None
        self.gate_output = None

    def kind(self):
        if self.gate:
            return "gate"
        if self.storage:
            return "flop"
        if self.clock_pins:
            return "macro"
        return "logic"

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(path, cells):
    with open(path) as file:
        text = file.read()
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value, opened, closed = match.groups()
        if group or opened:
            stack.append(group or "")
            if group == "cell":
                cell = Cell(argument)
                cells[argument] = cell
            elif group in ("pin", "bus") and cell and stack[-2] == "cell":
                pin = argument
            elif group in ("ff", "latch") and cell and stack[-2] == "cell":
                cell.storage = True
        elif closed:
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group in ("pin", "bus") and stack[-1:] == ["cell"]:
                pin = None
            elif group == "cell":
                cell = None
        elif attribute and cell:
            value = value.strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif pin and stack[-2:-1] == ["cell"]:
                if attribute == "direction":
                    cell.directions[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.append(pin)
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = pin
    if stack:
        raise InputError(f"{path}: file ends inside a group")
    for cell in cells.values():
        if cell.gate and not (cell.gate_clock and cell.gate_output):
            raise InputError(f"{path}: clock gate {cell.name} names no clock or output pin")


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)"
    r"|([()\[\]{}:;,.=#])"
    r"|(.)",
    re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.modules = {}

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def statements(self):
        statement = []
        for match in VERILOG_TOKEN.finditer(self.text):
            escaped, name, number, mark, other = match.groups()
            if other:
                self.fail(match.start(), f"unexpected character {other!r}")
            if escaped:
                statement.append(("name", escaped, match.start()))
            elif name:
                if name in ("endmodule", "endprimitive") and not statement:
                    yield [("name", name, match.start())]
                    continue
                statement.append(("name", name, match.start()))
            elif number:
                statement.append(("number", number, match.start()))
            elif mark:
                if mark == ";":
                    yield statement
                    statement = []
                else:
                    statement.append(("mark", mark, match.start()))
        if statement:
            self.fail(statement[0][2], "statement without a closing semicolon")

    def read(self):
        module = None
        for statement in self.statements():
            if not statement:
                continue
            kind, word, position = statement[0]
            if kind == "name" and word == "module":
                if module:
                    self.fail(position, "module inside a module")
                if len(statement) < 2 or statement[1][0] != "name":
                    self.fail(position, "module without a name")
                module = Module(statement[1][1])
                for token in statement[2:]:
                    if token[0] == "name" and token[1] in DECLARATIONS:
                        self.fail(token[2], "port declarations in the module header are not read")
                    if token[0] == "name":
                        module.ports.append(token[1])
                self.modules[module.name] = module
            elif module is None:
                self.fail(position, f"'{word}' outside a module")
            elif kind == "name" and word == "endmodule":
                module = None
            elif kind == "name" and word in DECLARATIONS:
                self.declaration(module, statement)
            elif kind == "name" and word == "assign":
                self.assignment(module, statement)
            elif kind == "name":
                self.instance(module, statement)
            else:
                self.fail(position, f"unexpected '{word}'")
        if module:
            self.fail(len(self.text), f"module {module.name} has no endmodule")
        if not self.modules:
            raise InputError(f"{self.path}: no module")

    def declaration(self, module, statement):
        direction = statement[0][1]
        tokens = [token for token in statement[1:] if token[1] not in ("wire", "reg", "signed", "logic")]
        bounds = None
        if tokens and tokens[0][1] == "[":
            if len(tokens) < 5 or tokens[2][1] != ":" or tokens[4][1] != "]":
                self.fail(tokens[0][2], "range not understood")
            bounds = (self.integer(tokens[1]), self.integer(tokens[3]))
            tokens = tokens[5:]
        for index, token in enumerate(tokens):
            if index % 2 == 1:
                if token[1] != ",":
                    self.fail(token[2], f"expected ',' in a declaration, found '{token[1]}'")
                continue
            if token[0] != "name":
                self.fail(token[2], f"expected a name in a declaration, found '{token[1]}'")
            if bounds:
                module.ranges[token[1]] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[token[1]] = direction

    def integer(self, token):
        if token[0] != "number" or not token[1].isdigit():
            self.fail(token[2], f"expected a number, found '{token[1]}'")
        return int(token[1])

    def expression(self, module, tokens, start):
        # Returns the bits, most significant first, and the index after the expression
        if start >= len(tokens):
            self.fail(tokens[-1][2], "expression ends early")
        kind, word, position = tokens[start]
        if kind == "mark" and word == "{":
            if start + 2 < len(tokens) and tokens[start + 1][0] == "number" and tokens[start + 2][1] == "{":
                count = self.integer(tokens[start + 1])
                bits, index = self.expression(module, tokens, start + 2)
                if index >= len(tokens) or tokens[index][1] != "}":
                    self.fail(position, "replication not closed")
                return bits * count, index + 1
            bits = []
            index = start + 1
            while True:
                part, index = self.expression(module, tokens, index)
                bits.extend(part)
                if index >= len(tokens):
                    self.fail(position, "concatenation not closed")
                if tokens[index][1] == "}":
                    return bits, index + 1
                if tokens[index][1] != ",":
                    self.fail(tokens[index][2], f"expected ',' or '}}', found '{tokens[index][1]}'")
                index += 1
        if kind == "number":
            return self.constant(word, position), start + 1
        if kind != "name":
            self.fail(position, f"expected a net, found '{word}'")
        index = start + 1
        if index < len(tokens) and tokens[index][1] == "[":
            high = self.integer(tokens[index + 1])
            if tokens[index + 2][1] == "]":
                return [f"{word}[{high}]"], index + 3
            if tokens[index + 2][1] != ":" or tokens[index + 4][1] != "]":
                self.fail(position, "select not understood")
            low = self.integer(tokens[index + 3])
            return self.span(word, high, low), index + 5
        if word in module.ranges:
            return self.span(word, *module.ranges[word]), index
        return [word], index

    @staticmethod
    def span(name, first, last):
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def constant(self, word, position):
        if "'" not in word:
            return [f"1'b{bit}" for bit in format(int(word), "032b")]
        size, value = word.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        digits = digits.replace("_", "").lower()
        width = int(size) if size else 32
        if base == "b":
            bits = digits
        elif base == "h":
            bits = "".join("xxxx" if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
        elif base == "o":
            bits = "".join("xxx" if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
        elif base == "d":
            bits = format(int(digits), "b")
        else:
            self.fail(position, f"constant {word} not understood")
        bits = bits.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in bits]

    def assignment(self, module, statement):
        tokens = statement[1:]
        index = 0
        while index < len(tokens):
            left, index = self.expression(module, tokens, index)
            if index >= len(tokens) or tokens[index][1] != "=":
                self.fail(statement[0][2], "assignment without '='")
            right, index = self.expression(module, tokens, index + 1)
            if len(left) != len(right):
                self.fail(statement[0][2], f"assignment of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right))
            if index < len(tokens):
                if tokens[index][1] != ",":
                    self.fail(tokens[index][2], "assignment not understood")
                index += 1

    def instance(self, module, statement):
        cell = statement[0][1]
        tokens = statement[1:]
        if tokens and tokens[0][1] == "#":
            self.fail(tokens[0][2], "parameterized instances are not read")
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][1] != "(" or tokens[-1][1] != ")":
            self.fail(statement[0][2], f"statement starting with '{cell}' not understood")
        name = tokens[0][1]
        connections = {}
        index = 2
        end = len(tokens) - 1
        while index < end:
            if tokens[index][1] != "." or tokens[index + 1][0] != "name" or tokens[index + 2][1] != "(":
                self.fail(tokens[index][2], f"connection of {name} not understood (only named connections are read)")
            pin = tokens[index + 1][1]
            index += 3
            if tokens[index][1] == ")":
                bits = []
            else:
                bits, index = self.expression(module, tokens, index)
            if tokens[index][1] != ")":
                self.fail(tokens[index][2], f"connection {name}.{pin} not closed")
            connections[pin] = bits
            index += 1
            if index < end:
                if tokens[index][1] != ",":
                    self.fail(tokens[index][2], f"expected ',' between connections of {name}")
                index += 1
        module.instances.append((cell, name, connections))


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def flatten(netlist, top):
    nets = Nets()
    leaves = []

    def port_bits(module, port):
        if port in module.ranges:
            return Netlist.span(port, *module.ranges[port])
        return [port]

    def walk(module, path, bound, depth):
        if depth > 64:
            raise InputError(f"hierarchy deeper than 64 levels at {path}")

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in bound:
                return bound[bit]
            return f"{path}/{bit}" if path else bit

        for left, right in module.assigns:
            for first, second in zip(left, right):
                nets.join(net(first), net(second))
        for cell, name, connections in module.instances:
            full = f"{path}/{name}" if path else name
            child = netlist.modules.get(cell)
            if child is None:
                leaves.append((full, cell, {pin: [net(bit) for bit in bits] for pin, bits in connections.items()}))
                continue
            binding = {}
            for pin, bits in connections.items():
                if pin not in child.directions:
                    raise InputError(f"{full}: module {cell} has no port {pin}")
                formal = port_bits(child, pin)
                if len(formal) != len(bits):
                    raise InputError(f"{full}.{pin}: {len(bits)} bits connected to a {len(formal)}-bit port")
                for formal_bit, bit in zip(formal, bits):
                    binding[formal_bit] = net(bit)
            walk(child, full, binding, depth + 1)

    module = netlist.modules[top]
    walk(module, "", {}, 0)
    ports = {}
    for port, direction in module.directions.items():
        for bit in port_bits(module, port):
            ports[bit] = direction
    return nets, leaves, ports


def pick_top(netlist, wanted):
    if wanted:
        if wanted not in netlist.modules:
            raise InputError(f"{netlist.path}: no module {wanted}")
        return wanted
    used = {cell for module in netlist.modules.values() for cell, _, _ in module.instances}
    tops = [name for name in netlist.modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"{netlist.path}: top module is not unique ({', '.join(tops)}), give --top")
    return tops[0]


# Clock cones

class Design:
    def __init__(self, nets, leaves, ports, cells):
        self.nets = nets
        self.ports = {nets.find(bit): bit for bit, direction in ports.items() if direction == "input"}
        self.instances = {}
        self.drivers = {}
        for name, cell_name, connections in leaves:
            cell = cells.get(cell_name)
            if cell is None:
                if any(connections.values()):
                    raise InputError(f"cell {cell_name} of {name} has no Liberty model")
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin not in cell.directions:
                    raise InputError(f"{name}: cell {cell_name} has no pin {pin}")
                pins[pin] = [nets.find(bit) for bit in bits]
                if cell.directions[pin] == "output":
                    for bit in pins[pin]:
                        if bit in self.drivers:
                            raise InputError(f"net {bit} has two drivers, {self.drivers[bit][0]} and {name}")
                        self.drivers[bit] = (name, pin)
            self.instances[name] = (cell, pins)
        self.cones = {}

    def cone(self, net, sink):
        # Returns the clock port and the gates and cells on the way, nearest first
        trail = []
        while net not in self.cones:
            if net in self.ports:
                self.cones[net] = (self.ports[net], (), ())
                break
            if net.startswith("1'b"):
                raise ConstantClock(f"clock of {sink} is tied to a constant")
            if net not in self.drivers:
                raise InputError(f"clock of {sink} reaches net {net}, which has no driver")
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if cell.kind() == "logic" and not cell.inputs():
                raise ConstantClock(f"clock of {sink} is tied off by {name}")
            if cell.gate and pin == cell.gate_output:
                upstream = cell.gate_clock
            elif cell.kind() == "logic" and len(cell.inputs()) == 1:
                upstream = cell.inputs()[0]
            else:
                raise InputError(f"clock of {sink} passes through {cell.name} {name}, which the report does not follow")
            if len(pins.get(upstream, [])) != 1:
                raise InputError(f"{name}.{upstream} is not connected")
            trail.append((net, name, cell.gate))
            net = pins[upstream][0]
            if len(trail) > 1000:
                raise InputError(f"clock of {sink} loops")
        for step, name, gate in reversed(trail):
            port, gates, cells = self.cones[net]
            if gate:
                gates = (name,) + gates
            self.cones[step] = (port, gates, (name,) + cells)
            net = step
        return self.cones[net]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "other"


def group_of(name):
    base = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: header not understood: {header}")
        column = header.index("total_w")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: line not understood")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: line not understood")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def pin_rate(activity, instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}"
    if key not in activity:
        raise InputError(f"no activity for {key}")
    return activity[key]


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headings, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate, by unit")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--power", help="per-instance power table (instance, cell, ..., total_w)")
    parser.add_argument("--activity", help="pin activity of the workload")
    parser.add_argument("--groups", type=int, metavar="FLOPS",
                        help="list the ungated register groups of more than FLOPS flops")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            progress(f"reading {path}")
            read_liberty(path, cells)
        progress(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        netlist.read()
        top = pick_top(netlist, arguments.top)
        progress(f"flattening {top}")
        design = Design(*flatten(netlist, top), cells)
        power = read_power(arguments.power) if arguments.power else None
        activity = read_activity(arguments.activity) if arguments.activity else None

        # Trace every clock pin of a flop or macro
        progress("tracing clock pins")
        sinks = []
        constant_gates = set()
        for name, (cell, pins) in sorted(design.instances.items()):
            if cell.kind() not in ("flop", "macro"):
                continue
            for pin in cell.clock_pins:
                if len(pins.get(pin, [])) != 1:
                    raise InputError(f"clock pin {name}.{pin} is not connected")

                # Skip a macro's unused test clock
                try:
                    port, gates, path = design.cone(pins[pin][0], f"{name}.{pin}")
                except ConstantClock:
                    if cell.kind() == "macro":
                        continue
                    raise
                working = []
                for gate in gates:
                    gate_cell, gate_pins = design.instances[gate]
                    enable = [value for pin_name, value in gate_pins.items()
                              if gate_cell.directions[pin_name] == "input" and pin_name != gate_cell.gate_clock]
                    if all(bit.startswith("1'b") for bits in enable for bit in bits):
                        constant_gates.add(gate)
                    else:
                        working.append(gate)
                sinks.append((name, cell, port, working, path, pin))
        flops = [sink for sink in sinks if sink[1].kind() == "flop"]
        if not flops:
            raise InputError("no flop found, so nothing to report")
        progress(f"{len(flops)} flops, {len(sinks) - len(flops)} macros")

        # Sort flops and clock cells into units
        units = defaultdict(lambda: {"flops": 0, "gated": 0, "sequential": 0.0, "clock": 0.0, "clocked": 0.0})
        clock_units = defaultdict(set)
        clock_roots = {}
        for name, cell, port, gates, path, pin in sinks:
            unit = unit_of(name) if cell.kind() == "flop" else "SRAM macros"
            entry = units[unit]
            entry["flops"] += 1
            entry["gated"] += bool(gates)
            if power is not None:
                if name not in power:
                    raise InputError(f"no power figure for {name}")
                entry["sequential"] += power[name]
            if activity is not None:
                entry["clocked"] += pin_rate(activity, name, pin) / activity[port]
            for clock_cell in path:
                clock_units[clock_cell].add(unit)
                clock_roots[clock_cell] = port
        shared = defaultdict(float)
        clock_total = 0.0
        if power is not None:
            for clock_cell, owners in clock_units.items():
                if clock_cell not in power:
                    raise InputError(f"no power figure for {clock_cell}")
                clock_total += power[clock_cell]
                if len(owners) == 1:
                    units[next(iter(owners))]["clock"] += power[clock_cell]
                else:
                    shared[clock_roots[clock_cell]] += power[clock_cell]

        # Unit table
        headings = ["Unit", "Flops", "Gated", "Share %"]
        if activity is not None:
            headings.append("Clocked %")
        if power is not None:
            headings += ["Sequential mW", "Clock mW"]
        rows = []
        order = [label for label in dict.fromkeys(unit_of(sink[0]) for sink in flops)]
        order = sorted(order, key=lambda label: [int(text) if text.isdigit() else text
                                                 for text in re.split(r"(\d+)", label)])
        order += [label for label in units if label not in order]
        for label in order:
            entry = units[label]
            row = [label, entry["flops"], entry["gated"], share(entry["gated"], entry["flops"])]
            if activity is not None:
                row.append(share(entry["clocked"], entry["flops"]))
            if power is not None:
                row += [milliwatts(entry["sequential"]), milliwatts(entry["clock"])]
            rows.append(row)
        for port, value in sorted(shared.items()):
            row = [f"clock tree of {port}, shared", "", "", ""] + ([""] if activity is not None else [])
            rows.append(row + ["", milliwatts(value)])
        total_flops = len(flops)
        total_gated = sum(bool(sink[3]) for sink in flops)
        row = ["all flops", total_flops, total_gated, share(total_gated, total_flops)]
        if activity is not None:
            row.append(share(sum(units[label]["clocked"] for label in units if label != "SRAM macros"), total_flops))
        if power is not None:
            row += [milliwatts(sum(units[label]["sequential"] for label in units if label != "SRAM macros")),
                    milliwatts(clock_total)]
        rows.append(row)
        print(f"Clock gating of {top} in {arguments.netlist}")
        print()
        print(table(headings, rows))
        print()
        gate_names = sorted({gate for sink in sinks for gate in sink[3]})
        print(f"{len(gate_names)} clock gates in use, {len(constant_gates)} with a constant enable")
        for gate in sorted(constant_gates):
            print(f"constant enable: {gate}")
        if power is not None:
            total = sum(value for value in power.values())
            print(f"total power {milliwatts(total)} mW, clock cells {milliwatts(clock_total)} mW")

        # Ungated register groups
        if arguments.groups is not None:
            groups = defaultdict(list)
            for sink in flops:
                groups[group_of(sink[0])].append(sink)
            rows = []
            for group, members in sorted(groups.items()):
                ungated = [sink for sink in members if not sink[3]]
                if len(ungated) <= arguments.groups:
                    continue
                enabled = sum("$_DFFE_" in sink[0] or "$_SDFFCE_" in sink[0] or "$_SDFFE_" in sink[0]
                              for sink in ungated)
                row = [group, len(ungated), enabled]
                if activity is not None:
                    # Count Q toggles against clock cycles, two clock toggles each
                    changes = sum(2 * pin_rate(activity, sink[0], "Q") / activity[sink[2]] for sink in ungated)
                    row.append(f"{changes / len(ungated):.3f}")
                if power is not None:
                    row.append(milliwatts(sum(power[sink[0]] for sink in ungated)))
                rows.append(row)
            headings = ["Ungated group", "Flops", "With enable"]
            if activity is not None:
                headings.append("Q toggles per cycle")
            if power is not None:
                headings.append("Power mW")
            print()
            print(table(headings, rows) if rows else f"No ungated group of more than {arguments.groups} flops")
    except (InputError, OSError) as error:
        print(f"gating_report: error: {error}", file=sys.stderr)
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
