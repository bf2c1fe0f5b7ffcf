#!/usr/bin/env python3
"""Synthesis netlist of a functional change, as a patch on the base release's synthesis

Reads the base release's synthesis and the synthesis of the patched RTL. Random simulation of both
netlists, from the same values of every register, macro output and input port (matched by name),
finds each point whose function the patch changes: a register's or a macro's input pin, or an output
port. The fan-in cone of each such point in the patched RTL's synthesis is copied into the base
netlist, down to registers, macros, ports and constants, the point is moved onto the copy, and the
gates of the base netlist that then drive nothing are swept. Every other gate stays as the base
release's synthesis made it, so the netlist differs from the base release's synthesis only where the
change does.

The change names the registers that its new terms read (--source, a pattern of register names). A
point whose cone in the patched synthesis reads none of them computes what it computed before, since
each new term gates an old one and gives it back when its sources read 1. Every point whose cone
reads a source is copied; random simulation alone missed points whose change shows only in rare
states. The simulation then checks the list: a point whose function differs in simulation but reads
no source fails the script, since the source list is then short. A copied point whose function did not
change costs gates and no function, and the equivalence proofs of the netlist against the patched RTL
decide the result.
The script fails where the two netlists hold different registers or macros, where a leaf of a copied
cone has no match in the base netlist, and where no point changes.
"""
import argparse
import re
import sys
from collections import defaultdict

import eco_cones as cones

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def progress(message):
    print(f"eco_synth_patch: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_synth_patch: ERROR: {message}")


def read_netlist(library, path, top):
    """A flat netlist and the top module's port declarations."""
    netlist = cones.Netlist(library)
    modules = cones.parse_modules(path)
    if top not in modules:
        fail(f"{path} has no module {top}")
    module = modules[top]
    ports = {}
    for name in module["ports"]:
        for bit in module["bits"][name]:
            ports[bit] = netlist.new_net(bit)
            netlist.ports[bit] = (ports[bit], module["directions"][name])
    netlist.flatten(modules, top, "", ports)
    netlist.index()
    declarations = [(name, module["directions"][name], module["ranges"][name]) for name in module["ports"]]
    return netlist, declarations


def by_register_name(netlist):
    """Registers, clock gates and macros by their name without the synthesis suffix."""
    library = netlist.library
    found = {}
    for name, (cell, _) in netlist.instances.items():
        if cell in library.sequential or library.is_macro(cell):
            key = cones.register_name(name)
            if key in found:
                fail(f"two instances are register {key}")
            found[key] = name
    return found


def escape(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-netlist", required=True, help="the base release's synthesis")
    parser.add_argument("--eco-netlist", required=True, help="the synthesis of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="esno")
    parser.add_argument("--vectors", type=int, default=65536, help="random vectors, a multiple of 8")
    parser.add_argument("--seed", type=int, default=35)
    parser.add_argument("--prefix", default="eco35_", help="prefix of the copied gates and nets")
    parser.add_argument("--source", action="append", required=True,
                        help="pattern (regular expression) of the registers that the change's new terms read")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True, help="the changed points, copied and swept gates")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if args.vectors <= 0 or args.vectors % 8:
        fail("--vectors must be a positive multiple of 8")

    library = cones.Library()
    for path in args.lef:
        library.read_lef(path)
    for path in args.liberty:
        library.read_liberty(path)

    progress(f"reading {args.base_netlist}")
    base, declarations = read_netlist(library, args.base_netlist, args.top)
    progress(f"{len(base.instances)} cells in the base synthesis")
    progress(f"reading {args.eco_netlist}")
    eco, eco_declarations = read_netlist(library, args.eco_netlist, args.top)
    progress(f"{len(eco.instances)} cells in the synthesis of the patched RTL")
    if declarations != eco_declarations:
        fail("the two netlists have different ports")

    base_registers, eco_registers = by_register_name(base), by_register_name(eco)
    if set(base_registers) != set(eco_registers):
        only_base = sorted(set(base_registers) - set(eco_registers))[:10]
        only_eco = sorted(set(eco_registers) - set(base_registers))[:10]
        fail(f"the netlists hold different registers or macros: base only {only_base}, patched only {only_eco}")
    for key, name in eco_registers.items():
        if base.instances[base_registers[key]][0] != eco.instances[name][0]:
            # A register may change its size or scan form in synthesis; its pins must agree
            if set(library.directions[base.instances[base_registers[key]][0]]) != set(library.directions[eco.instances[name][0]]):
                fail(f"register {key} has other pins in the two netlists")
    progress(f"{len(eco_registers)} registers, clock gates and macros in both")

    differing_count = [0]

    # Simulate both netlists from the same leaf values
    leaves = set()
    for netlist in (base, eco):
        for net in list(netlist.driver) + list(netlist.port_of):
            key = cones.leaf_key(netlist, net)
            if key is not None and key[0] == "undriven":
                fail(f"net {netlist.net_names[net]} has no driver")
            if key is not None and key[0] in ("register", "port"):
                leaves.add(key if key[0] == "port" else ("register", cones.register_name(key[1]), key[2]))
    stimulus = cones.Stimulus(args.vectors, args.seed, sorted(leaves))
    base_simulation = cones.Simulation(base, stimulus, "base")
    eco_simulation = cones.Simulation(eco, stimulus, "patched")

    # Points whose cone reads a source register, and points whose function differs in simulation
    sources = [re.compile(pattern) for pattern in args.source]
    reads = {}

    def reads_source(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in reads:
                stack.pop()
                continue
            key = cones.leaf_key(eco, net)
            if key is not None:
                reads[net] = key[0] == "register" and any(
                    pattern.search(cones.register_name(key[1])) for pattern in sources)
                stack.pop()
                continue
            cell, pins = eco.instances[eco.driver[net][0]]
            inputs = [pins[pin] for pin in library.inputs(cell) if pin in pins]
            missing = [item for item in inputs if item not in reads]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            reads[net] = any(reads[item] for item in inputs)
        return reads[start]

    source_registers = [key for key in eco_registers if any(pattern.search(key) for pattern in sources)]
    for pattern in sources:
        if not any(pattern.search(key) for key in eco_registers):
            fail(f"source pattern {pattern.pattern} matches no register")
    progress(f"{len(source_registers)} source registers")
    points = []
    differing = []
    for key in sorted(eco_registers):
        eco_name, base_name = eco_registers[key], base_registers[key]
        eco_cell, eco_pins = eco.instances[eco_name]
        base_cell, base_pins = base.instances[base_name]
        for pin in library.inputs(eco_cell):
            eco_net, base_net = eco_pins.get(pin), base_pins.get(pin)
            if eco_net is None and base_net is None:
                continue
            if eco_net is None or base_net is None:
                fail(f"{key}.{pin} is connected in one netlist only")
            differs = eco_simulation.of(eco_net) != base_simulation.of(base_net)
            if reads_source(eco_net):
                points.append(("pin", key, pin))
            elif differs:
                differing.append(f"{key}.{pin}")
            if differs:
                differing_count[0] += 1
    for bit, (net, direction) in sorted(eco.ports.items()):
        if direction != "output":
            continue
        base_net = base.ports[bit][0]
        differs = eco_simulation.of(net) != base_simulation.of(base_net)
        if reads_source(net):
            points.append(("port", bit, None))
        elif differs:
            differing.append(f"port {bit}")
        if differs:
            differing_count[0] += 1
    if differing:
        fail(f"{len(differing)} points differ in simulation but read no source register, such as {differing[0]}")
    if not points:
        fail("no point reads a source register")
    progress(f"{len(points)} points read a source register, {differing_count[0]} of them differ in simulation")

    # Copy the cones into the base netlist
    copied = {}
    copied_cells = []
    serial = [0]

    def base_leaf(net):
        key = cones.leaf_key(eco, net)
        if key[0] == "port":
            return base.ports[key[1]][0]
        if key[0] == "constant":
            for existing, value in base.constants.items():
                if value == key[1]:
                    return existing
            created = base.new_net(f"1'b{key[1]}")
            base.constants[created] = key[1]
            return created
        if key[0] == "register":
            register = cones.register_name(key[1])
            target = base.instances[base_registers[register]][1].get(key[2])
            if target is None:
                fail(f"output {key[2]} of register {register} is unconnected in the base netlist")
            return target
        fail(f"leaf {key} of a copied cone has no match in the base netlist")

    def copy(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in copied:
                stack.pop()
                continue
            if cones.leaf_key(eco, net) is not None:
                copied[net] = base_leaf(net)
                stack.pop()
                continue
            name, output = eco.driver[net]
            cell, pins = eco.instances[name]
            missing = [pins[pin] for pin in library.inputs(cell) if pin in pins and pins[pin] not in copied]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            serial[0] += 1
            instance = f"{args.prefix}{serial[0]}"
            new_pins = {}
            for pin, pin_net in pins.items():
                if pin in library.outputs(cell):
                    created = base.new_net(f"{args.prefix}n{serial[0]}_{pin}")
                    new_pins[pin] = created
                    copied[pin_net] = created
                else:
                    new_pins[pin] = copied[pin_net]
            base.instances[instance] = (cell, new_pins)
            copied_cells.append((instance, cell, name))
        return copied[start]

    moved = []
    for kind, key, pin in points:
        if kind == "pin":
            eco_net = eco.instances[eco_registers[key]][1][pin]
            target = copy(eco_net)
            base.instances[base_registers[key]][1][pin] = target
            moved.append(f"{key}.{pin}")
        else:
            target = copy(eco.ports[key][0])
            base.ports[key] = (target, "output") if base.ports[key][0] not in base.port_of else None
            if base.ports[key] is None:
                fail(f"output port {key} shares its net with an input port")
            moved.append(f"port {key}")
    progress(f"{len(copied_cells)} gates copied from the synthesis of the patched RTL")

    # Sweep the gates that drive nothing
    loads = defaultdict(int)
    drivers = {}
    for name, (cell, pins) in base.instances.items():
        outputs = set(library.outputs(cell))
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = name
            else:
                loads[net] += 1
    for bit, entry in base.ports.items():
        if entry[1] == "output":
            loads[entry[0]] += 1
    swept = []
    queue = sorted(base.instances)
    while queue:
        name = queue.pop()
        if name not in base.instances:
            continue
        cell, pins = base.instances[name]
        if cell in library.sequential or library.is_macro(cell):
            continue
        outputs = set(library.outputs(cell))
        if any(loads[pins[pin]] for pin in outputs if pin in pins):
            continue
        del base.instances[name]
        swept.append((name, cell))
        for pin, net in pins.items():
            if pin in outputs:
                continue
            loads[net] -= 1
            if loads[net] == 0 and net in drivers:
                queue.append(drivers[net])
    swept_copies = [name for name, _ in swept if name.startswith(args.prefix)]
    if swept_copies:
        fail(f"{len(swept_copies)} copied gates drive nothing, such as {swept_copies[0]}")
    progress(f"{len(swept)} gates of the base synthesis swept")

    # Write the netlist
    port_bits = {}
    for bit, (net, direction) in base.ports.items():
        port_bits.setdefault(net, []).append((bit, direction))
    names = {}
    assigns = []
    for net, bits in port_bits.items():
        inputs = [bit for bit, direction in bits if direction == "input"]
        first = inputs[0] if inputs else bits[0][0]
        names[net] = first
        for bit, direction in bits:
            if bit != first:
                assigns.append((bit, first))
    for net, value in base.constants.items():
        if net in names:
            assigns.append((names[net], f"1'b{value}"))
        names[net] = f"1'b{value}"
    used = set(names.values())
    wires = []

    def net_name(net):
        if net not in names:
            name = escape(base.net_names[net])
            while name in used:
                name = escape(f"{base.net_names[net]}_{net}")
            names[net] = name
            used.add(name)
            wires.append(name)
        return names[net]

    def port_reference(bit):
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if match and match.group(1) in {name for name, _, declared in declarations if declared}:
            return f"{escape(match.group(1))}[{match.group(2)}]"
        return escape(bit)

    lines = []
    for name in sorted(base.instances):
        cell, pins = base.instances[name]
        connections = []
        grouped = defaultdict(dict)
        for pin, net in pins.items():
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match and match.group(1) in library.bus_width[cell]:
                grouped[match.group(1)][int(match.group(2))] = net
            else:
                connections.append((pin, net))
        text = []
        for pin, net in sorted(connections):
            text.append(f".{pin}({net_reference(net, net_name, port_reference, port_bits)})")
        for pin, bits in sorted(grouped.items()):
            width = library.bus_width[cell][pin]
            parts = []
            for index in range(width - 1, -1, -1):
                if index not in bits:
                    fail(f"{name}.{pin}[{index}] is unconnected")
                parts.append(net_reference(bits[index], net_name, port_reference, port_bits))
            text.append(f".{pin}({{{', '.join(parts)}}})")
        lines.append(f"  {cell} {escape(name)} ({', '.join(text)});")

    with open(args.output, "w") as out:
        out.write("// Generated by scripts/eco_synth_patch.py: the base release's synthesis with the cones that\n")
        out.write("// the functional change alters copied from the synthesis of the patched RTL\n")
        out.write(f"module {args.top} ({', '.join(escape(name) for name, _, _ in declarations)});\n")
        for name, direction, declared in declarations:
            width = f"[{declared[0]}:{declared[1]}] " if declared else ""
            out.write(f"  {direction} {width}{escape(name)};\n")
        for wire in wires:
            out.write(f"  wire {wire};\n")
        for bit, source in assigns:
            reference = source if source.startswith("1'b") else port_reference(source)
            out.write(f"  assign {port_reference(bit)} = {reference};\n")
        for line in lines:
            out.write(line + "\n")
        out.write("endmodule\n")

    with open(args.report, "w") as out:
        out.write("# Generated by scripts/eco_synth_patch.py\n")
        out.write(f"# base {args.base_netlist}, patched {args.eco_netlist}, {args.vectors} vectors, seed {args.seed}\n")
        out.write(f"sources {' '.join(args.source)}\n")
        out.write(f"points {len(points)}\ndiffering {differing_count[0]}\ncopied {len(copied_cells)}\nswept {len(swept)}\n")
        out.write(f"cells {len(base.instances)}\n")
        for point in moved:
            out.write(f"point {point}\n")
        counts = defaultdict(int)
        for _, cell, _ in copied_cells:
            counts[cell] += 1
        for cell, count in sorted(counts.items()):
            out.write(f"copied_cell {cell} {count}\n")
    progress(f"wrote {args.output}: {len(base.instances)} cells")


def net_reference(net, net_name, port_reference, port_bits):
    """A net as a connection: a port bit, a constant or a wire."""
    name = net_name(net)
    if name.startswith("1'b"):
        return name
    if net in port_bits:
        return port_reference(name)
    return name


if __name__ == "__main__":
    main()
