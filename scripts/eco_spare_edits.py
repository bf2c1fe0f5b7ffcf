#!/usr/bin/env python3
"""Spare-cell edits for design review finding 35"""
import argparse
import sys

import eco_cones as cones

FLAGS = 64
VECTOR_BITS = 4096


def progress(message):
    print(f"eco_spare_edits: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_spare_edits: ERROR: {message}")


class Lane:
    def __init__(self, netlist, lane):
        self.netlist = netlist
        self.prefix = f"g_lane[{lane}].u_lane/"
        self.unit = f"lane{lane}"
        self.registers = {}
        for name, (cell, _) in netlist.instances.items():
            if name.startswith(self.prefix) and cell in netlist.library.sequential:
                self.registers[cones.register_name(name)[len(self.prefix):]] = name
        leaves = [("register", cones.register_name(name), "Q") for name in self.registers.values()]
        self.stimulus = cones.Stimulus(VECTOR_BITS, 35, leaves)
        self.simulation = cones.Simulation(netlist, self.stimulus, self.unit)
        self.mask = self.stimulus.mask

    def instance(self, register):
        if register not in self.registers:
            fail(f"{self.prefix}{register} is not in the netlist")
        return self.registers[register]

    def output(self, register):
        cell, pins = self.netlist.instances[self.instance(register)]
        return pins["Q"]

    def value(self, register):
        return self.stimulus.leaf_value(("register", cones.register_name(self.instance(register)), "Q"))

    def word(self, register, element, width, order):
        base = element if order == 0 else 1 - element
        return [self.value(f"{register}[{width * base + bit}]") for bit in range(width)]

    def equal(self, first, second):
        result = self.mask
        for a, b in zip(first, second):
            result &= ~(a ^ b) & self.mask
        return result

    def select(self, choose, one, zero):
        return (choose & one | ~choose & zero) & self.mask


def cone_nets(netlist, starts):
    seen = set()
    stack = list(starts)
    nets = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if cones.leaf_key(netlist, net) is not None:
            continue
        nets.append(net)
        name, _ = netlist.driver[net]
        cell, pins = netlist.instances[name]
        stack.extend(pins[pin] for pin in netlist.library.inputs(cell) if pin in pins)
    return nets


def loads(netlist, net):
    return sorted(netlist.loads[net])


def name_of(netlist, net):
    return netlist.net_names[net]


# Valid flags of the lane input
# Each flag's next state reads its own output at one gate input of its D cone, which takes the flag
# gated by the carrier's enable instead.
def flag_edits(netlist, lane):
    edits = []
    for carrier in range(FLAGS):
        flag = f"u_input.context_valid[{carrier}]"
        flag_instance = lane.instance(flag)
        flag_net = lane.output(flag)
        enable_net = lane.output(f"u_input.enabled[{carrier}]")
        _, pins = netlist.instances[flag_instance]
        cone = set(cone_nets(netlist, [pins["D"]]))
        sinks = []
        for instance, pin in loads(netlist, flag_net):
            cell, instance_pins = netlist.instances[instance]
            outputs = [instance_pins[out] for out in netlist.library.outputs(cell) if out in instance_pins]
            if any(out in cone for out in outputs):
                sinks.append((instance, pin))
        if len(sinks) != 1:
            fail(f"{lane.unit} flag {carrier}: {len(sinks)} gates of its D cone read it, expected one")
        edits.append((f"{lane.unit}_valid_{carrier}", lane.unit, "and",
                      [name_of(netlist, flag_net), name_of(netlist, enable_net)], sinks))
    return edits


# Bank choice and save-buffer hits of the context control
def context_edits(netlist, lane):
    starts = []
    for register, instance in lane.registers.items():
        if register.startswith("u_context."):
            _, pins = netlist.instances[instance]
            if "D" in pins:
                starts.append(pins["D"])
    cone = cone_nets(netlist, starts)
    values = {net: lane.simulation.of(net) for net in cone}

    def find(target, inverted=False):
        wanted = (~target if inverted else target) & lane.mask
        found = [net for net in cone if values[net] == wanted]
        return sorted((net for net in found
                       if not netlist.library.is_buffer(netlist.instances[netlist.driver[net][0]][0])),
                      key=lambda net: name_of(netlist, net))

    valid = lane.value("u_input.blk_context_valid")
    valid_net = lane.output("u_input.blk_context_valid")
    live_tag = lane.value("u_context.live_tag")
    owner_valid = [lane.value(f"u_context.owner_valid[{bank}]") for bank in range(2)]
    carrier = [lane.value(f"u_input.blk_carrier[{bit}]") for bit in range(6)]

    # Take the bank order under which the live match exists
    for order in (0, 1):
        owners = [lane.word("u_context.owner_carrier", bank, 6, order) for bank in range(2)]
        match = [owner_valid[bank] & lane.equal(owners[bank], carrier) for bank in range(2)]
        live = lane.select(live_tag, match[1], match[0])
        other = lane.select(live_tag, match[0], match[1])
        live_nets = find(live)
        if live_nets:
            break
    else:
        fail(f"{lane.unit}: no net computes the live bank match")
    edits = []
    for net in live_nets:
        progress(f"{lane.unit}: live match {name_of(netlist, net)} (owner words in order {order})")
        instance, _ = netlist.driver[net]
        cell, pins = netlist.instances[instance]
        if cell.startswith("sg13g2_and"):
            # Gate the AND gate's input with the fewest loads, so the match keeps its wire
            pin = min(netlist.library.inputs(cell), key=lambda pin: (len(netlist.loads[pins[pin]]), pin))
            edits.append((f"{lane.unit}_live_match_{len(edits)}", lane.unit, "and",
                          [name_of(netlist, pins[pin]), name_of(netlist, valid_net)], [(instance, pin)]))
        else:
            edits.append((f"{lane.unit}_live_match_{len(edits)}", lane.unit, "and",
                          [name_of(netlist, net), name_of(netlist, valid_net)], loads(netlist, net)))

    # Gate the other bank's match where an AND-OR gate joins it to the live one
    keep_nets = find(live | other) + find(live | other, inverted=True)
    other_sinks = []
    for keep_net in keep_nets:
        instance, _ = netlist.driver[keep_net]
        cell, pins = netlist.instances[instance]
        if cell.startswith(("sg13g2_a21oi", "sg13g2_a21o_")) and pins.get("B1") in live_nets:
            if values.get(pins["A1"], -1) & values.get(pins["A2"], -1) & lane.mask == other:
                other_sinks.append((instance, "A1", pins["A1"]))
    if len(other_sinks) != 1:
        fail(f"{lane.unit}: {len(other_sinks)} AND-OR gates join the other bank's match to the live one")
    instance, pin, net = other_sinks[0]
    progress(f"{lane.unit}: other match at {instance}/{pin}")
    edits.append((f"{lane.unit}_other_match", lane.unit, "and", [name_of(netlist, net), name_of(netlist, valid_net)],
                  [(instance, pin)]))

    # Gate the save-buffer hits by the restore slot's valid flag
    restore_slot = lane.value("u_context.restore_slot")
    slot_valid = lane.select(restore_slot, lane.value("u_context.slot_context_valid[1]"),
                             lane.value("u_context.slot_context_valid[0]"))
    valid_nets, not_valid_nets = find(slot_valid), find(slot_valid, inverted=True)
    for order in (0, 1):
        slots = [lane.word("u_context.slot_carrier", slot, 6, order) for slot in range(2)]
        restored = [lane.select(restore_slot, slots[1][bit], slots[0][bit]) for bit in range(6)]
        hits = {
            "timing_hit": lane.value("u_context.save_timing_valid") & lane.equal(
                [lane.value(f"u_context.save_timing_carrier[{bit}]") for bit in range(6)], restored),
            "carrier_hit": lane.value("u_context.save_carrier_valid") & lane.equal(
                [lane.value(f"u_context.save_carrier_carrier[{bit}]") for bit in range(6)], restored),
        }
        found = {what: (find(hit), find(hit, inverted=True)) for what, hit in hits.items()}
        if all(positive or negative for positive, negative in found.values()):
            break
    else:
        fail(f"{lane.unit}: the save-buffer hits are not both found")
    # Gate the save-buffer valid flag where each hit's compare reads it
    save_valid = {"timing_hit": "u_context.save_timing_valid", "carrier_hit": "u_context.save_carrier_valid"}
    for what, (positive, negative) in found.items():
        flag_net = lane.output(save_valid[what])
        for net in positive + negative:
            sinks = []
            for cone_net in cone_nets(netlist, [net]):
                instance, _ = netlist.driver[cone_net]
                cell, pins = netlist.instances[instance]
                sinks += [(instance, pin) for pin in netlist.library.inputs(cell) if pins.get(pin) == flag_net]
            if len(sinks) != 1:
                fail(f"{lane.unit}: the {what} {name_of(netlist, net)} reads its valid flag at {len(sinks)} pins")
            if valid_nets:
                function, gate = "and", valid_nets[0]
            elif not_valid_nets:
                function, gate = "and_not", not_valid_nets[0]
            else:
                fail(f"{lane.unit}: no net gives the restore slot's valid flag")
            progress(f"{lane.unit}: {what} {name_of(netlist, net)} reads its valid flag at {sinks[0][0]}/{sinks[0][1]} "
                     f"(slot words in order {order})")
            edits.append((f"{lane.unit}_{what}", lane.unit, function,
                          [name_of(netlist, flag_net), name_of(netlist, gate)], sinks))
    return edits


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="esno")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = cones.Library()
    for path in arguments.lef:
        library.read_lef(path)
    library.read_liberty(arguments.liberty)
    netlist = cones.Netlist(library)
    netlist.read(arguments.netlist, arguments.top)
    progress(f"read {len(netlist.instances)} instances from {arguments.netlist}")

    edits = []
    for index in range(arguments.lanes):
        lane = Lane(netlist, index)
        edits += flag_edits(netlist, lane)
        progress(f"{lane.unit}: {FLAGS} valid flags, one gate input each")
        edits += context_edits(netlist, lane)

    # Write the edits for the layout session
    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_spare_edits.py: name unit function inputs sinks\n")
        out.write("set eco_spare_edits {\n")
        for name, unit, function, inputs, sinks in edits:
            sink_text = " ".join("{" + tcl_name(instance) + " " + pin + "}" for instance, pin in sinks)
            out.write(f"    {{{name} {unit} {function} {{{' '.join(tcl_name(net) for net in inputs)}}} {{{sink_text}}}}}\n")
        out.write("}\n")
    counts = {}
    for _, _, function, _, sinks in edits:
        counts[function] = counts.get(function, 0) + 1
    progress(f"wrote {len(edits)} edits to {arguments.out}: "
             + ", ".join(f"{count} {function}" for function, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
