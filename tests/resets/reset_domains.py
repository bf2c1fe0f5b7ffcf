#!/usr/bin/env python3
# Reset domain check
import argparse
import json
import os
import re
import subprocess
import sys
import time

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux", "$mux"}


def fail(text):
    print(f"reset-domains: FAIL: {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--domain", action="append", default=[], required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--synchronizer", action="append", default=[])
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--yosys", default="yosys")
    return parser.parse_args()


# Read the RTL flat and write it as JSON
def elaborate(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    files = [os.path.join(arguments.root, name) for name in design["files"]]
    files.append(arguments.cells)
    for name in files:
        if not os.path.isfile(name):
            fail(f"{name} is missing")
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.work, "flat.json")
    log = os.path.join(arguments.work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = (f"read_slang --ignore-assertions --top {design['top']} {' '.join(files)}; "
              f"hierarchy -top {design['top']}; proc; flatten; opt_clean; write_json {netlist}")
    print(f"reset-domains: reading {len(files) - 1} RTL files, top {design['top']}")
    with open(log, "w") as handle:
        status = subprocess.run([arguments.yosys, "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.isfile(netlist):
        fail(f"the RTL could not be read, see {log}")
    with open(netlist) as handle:
        return design["top"], json.load(handle)


class Netlist:
    def __init__(self, module, constants):
        self.cells = module["cells"]
        self.driver = {}
        self.inputs = {}
        self.names = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.inputs[bit] = name
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or len(name) < len(self.names[bit])):
                    self.names[bit] = name
        self.constant_bits = {}
        for bit, port in self.inputs.items():
            if port in constants:
                self.constant_bits[bit] = constants[port]

    # Value of a select bit when it is tied by a constant port, else None
    def constant(self, bit):
        seen = 0
        while isinstance(bit, int) and seen < 8:
            if bit in self.constant_bits:
                return self.constant_bits[bit]
            source = self.driver.get(bit)
            if not source:
                return None
            cell = self.cells[source[0]]
            if cell["type"] in ("$pos", "$buf"):
                bit = cell["connections"]["A"][source[2]]
            elif cell["type"] in ("$not", "$logic_not") and len(cell["connections"]["A"]) == 1:
                value = self.constant(cell["connections"]["A"][0])
                return None if value is None else 1 - value
            else:
                return None
            seen += 1
        if bit in ("0", "1"):
            return int(bit)
        return None

    # Input bits of a combinational cell that reach one output bit
    def fanin(self, name, pin, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "$mux" or kind == "$bwmux":
            select = connections["S"][0] if kind == "$mux" else connections["S"][index]
            value = self.constant(select)
            if value == 0:
                return [connections["A"][index]]
            if value == 1:
                return [connections["B"][index]]
            return [connections["A"][index], connections["B"][index], select]
        if kind in BITWISE and kind != "$mux":
            bits = []
            for port in ("A", "B"):
                if port in connections:
                    wires = connections[port]
                    if len(wires) == len(cell["connections"][pin]):
                        bits.append(wires[index])
                    else:
                        bits.extend(wires)
            return bits
        bits = []
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                bits.extend(connections[port])
        return bits


# Selects of the multiplexers in front of a flop that keep its own output, which act as load enables
def hold_selects(net, data_bits, outputs):
    selects = []
    for index, bit in enumerate(data_bits):
        own = outputs[index]
        for _ in range(16):
            source = net.driver.get(bit) if isinstance(bit, int) else None
            if not source or net.cells[source[0]]["type"] != "$mux":
                break
            connections = net.cells[source[0]]["connections"]
            held, loaded = connections["A"][source[2]], connections["B"][source[2]]
            if loaded == own:
                held, loaded = loaded, held
            if held != own:
                break
            selects.append(connections["S"][0])
            bit = loaded
    return selects


def main():
    arguments = parse_arguments()
    started = time.time()
    domains = dict(item.split("=", 1) for item in arguments.domain)
    constants = {key: int(value) for key, value in (item.split("=", 1) for item in arguments.constant)}
    resets = set(domains.values())
    top, data = elaborate(arguments)
    if top not in data["modules"]:
        fail(f"no module {top} in the flat netlist")
    net = Netlist(data["modules"][top], constants)
    print(f"reset-domains: {len(net.cells)} cells, clocks and own resets: "
          + ", ".join(f"{clock} with {reset}" for clock, reset in domains.items())
          + "; held constant: " + (", ".join(f"{k}={v}" for k, v in constants.items()) or "none"))

    # Collect every storage element with its clock, asynchronous reset and data pins
    elements = {}
    for name, cell in net.cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in LATCHES:
            fail(f"latch {name} is not handled")
        if kind in FLOPS:
            output = pins["Q"]
            label = name[len("$driver$"):] if name.startswith("$driver$") else net.names.get(output[0], name)
            data_bits = []
            for pin in ("D", "EN", "SRST", "CE"):
                data_bits.extend(pins.get(pin, []))
            if "AD" in pins and any(isinstance(bit, int) for bit in pins["AD"]):
                data_bits.extend(pins["AD"])
            elements[name] = {"label": label, "clock": pins["CLK"][0],
                              "reset": [bit for pin in ASYNC_PINS for bit in pins.get(pin, [])],
                              "data": data_bits, "outputs": output, "kind": kind,
                              "loads": list(pins.get("EN", [])) + hold_selects(net, pins["D"], output)}
        elif kind == "$memwr_v2":
            elements[name] = {"label": "memory " + cell["parameters"]["MEMID"].lstrip("\\"), "clock": pins["CLK"][0],
                              "reset": [], "data": pins["ADDR"] + pins["DATA"] + pins["EN"], "outputs": [],
                              "kind": kind, "loads": pins["ADDR"] + pins["EN"]}
        elif kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2):
            elements[name] = {"label": "memory read " + cell["parameters"]["MEMID"].lstrip("\\"),
                              "clock": pins["CLK"][0], "reset": [], "data": pins["ADDR"] + pins["EN"],
                              "outputs": pins["DATA"], "kind": kind, "loads": pins["ADDR"] + pins["EN"]}
        elif kind.startswith("RM_"):
            data_bits = [bit for pin, direction in cell["port_directions"].items()
                         if direction == "input" and pin != "A_CLK" for bit in pins[pin]]
            load_bits = [bit for pin in ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_BM") for bit in pins.get(pin, [])]
            elements[name] = {"label": name, "clock": pins["A_CLK"][0], "reset": [], "data": data_bits,
                              "outputs": pins["A_DOUT"], "kind": kind, "loads": load_bits}
        elif not kind.startswith("$") and kind != arguments.gate_cell:
            fail(f"cell {name} of type {kind} is not handled")
    if not elements:
        fail("the flat netlist holds no storage cell")
    owner = {}
    for name, element in elements.items():
        for bit in element["outputs"]:
            if isinstance(bit, int):
                owner[bit] = name

    # Find each element's clock port through the clock gates, and the enables of those gates
    def clock_of(bit):
        enables = []
        for _ in range(64):
            if bit in net.inputs:
                return net.inputs[bit], enables
            source = net.driver.get(bit)
            if not source:
                return None, enables
            cell = net.cells[source[0]]
            if cell["type"] == arguments.gate_cell:
                enables.extend(cell["connections"]["GATE"])
                bit = cell["connections"]["CLK"][0]
            elif cell["type"] in ("$pos", "$buf"):
                bit = cell["connections"]["A"][source[2]]
            else:
                return None, enables
        return None, enables

    for name, element in elements.items():
        clock, enables = clock_of(element["clock"])
        if clock not in domains:
            fail(f"{element['label']} is clocked by {clock or 'logic'}, which is none of {', '.join(domains)}")
        element["domain"] = clock
        element["data"] = element["data"] + enables
        element["loads"] = element["loads"] + enables

    # Find the reset ports that clear each element at once, through reset synchronizers
    reset_memo = {}

    def resets_of_bit(bit, depth=0):
        if not isinstance(bit, int):
            return frozenset()
        if bit in reset_memo:
            return reset_memo[bit]
        if depth > 200:
            fail("the reset network has a loop or is too deep")
        reset_memo[bit] = frozenset()
        if bit in net.inputs:
            port = net.inputs[bit]
            found = frozenset([port]) if port in resets else frozenset()
        elif bit in owner:
            found = element_resets(owner[bit], depth + 1)
        elif bit in net.driver:
            found = frozenset()
            for source in net.fanin(*net.driver[bit]):
                found |= resets_of_bit(source, depth + 1)
        else:
            found = frozenset()
        reset_memo[bit] = found
        return found

    element_memo = {}

    def element_resets(name, depth=0):
        if name not in element_memo:
            found = frozenset()
            for bit in elements[name]["reset"]:
                found |= resets_of_bit(bit, depth + 1)
            element_memo[name] = found
        return element_memo[name]

    for name in elements:
        elements[name]["clears"] = element_resets(name)

    # Tell which listed synchronizer stages exist; * is the only wildcard
    synchronizers = set()
    unmatched = []
    for pattern in arguments.synchronizer:
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = {name for name, element in elements.items() if expression.match(element["label"])}
        if not matched:
            print(f"reset-domains: the listed synchronizer {pattern} matches no register")
            unmatched.append(pattern)
        synchronizers |= matched
    print(f"reset-domains: {len(synchronizers)} synchronizer first stages listed, "
          f"{len(arguments.synchronizer)} patterns")

    # Count the elements by clock and by the resets that clear them
    groups = {}
    for element in elements.values():
        key = (element["domain"], ", ".join(sorted(element["clears"])) or "no reset")
        groups[key] = groups.get(key, 0) + 1
    for (clock, clears), count in sorted(groups.items()):
        print(f"reset-domains: {count:6d} storage cells on {clock}, cleared at once by {clears}")

    # Gather, for every data bit, the reset sets of the registers and reset ports behind it
    cone_memo = {}

    def cone(bit):
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if not isinstance(current, int) or current in cone_memo:
                continue
            if current in net.inputs:
                port = net.inputs[current]
                cone_memo[current] = frozenset([("port", port)]) if port in resets else frozenset()
                continue
            if current in owner:
                clears = elements[owner[current]]["clears"]
                cone_memo[current] = frozenset([("register", clears)]) if clears else frozenset()
                continue
            if current not in net.driver:
                cone_memo[current] = frozenset()
                continue
            sources = net.fanin(*net.driver[current])
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in sources
                             if isinstance(source, int) and source not in cone_memo)
                continue
            found = frozenset()
            for source in sources:
                if isinstance(source, int):
                    found |= cone_memo.get(source, frozenset())
            cone_memo[current] = found
        return cone_memo[bit] if isinstance(bit, int) else frozenset()

    # Check every element that takes data from a register cleared by a reset that does not clear it
    print(f"reset-domains: checking {len(elements)} storage cells; a cell without a reset counts as "
          "cleared by its clock's own reset")
    offenders = []
    for name, element in sorted(elements.items(), key=lambda item: item[1]["label"]):
        own = element["clears"] or frozenset([domains[element["domain"]]])
        found = frozenset()
        for bit in element["data"]:
            found |= cone(bit)
        bad = [item for item in found if (item[0] == "port") or not item[1] <= own]
        if bad and name not in synchronizers:
            offenders.append((name, own, bad))

    # Name the registers behind each offender
    def sources_behind(bits, bad):
        bad = set(bad)
        wanted = {item[1] for item in bad if item[0] == "register"}
        ports = {item[1] for item in bad if item[0] == "port"}
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in net.inputs:
                if net.inputs[bit] in ports:
                    found.add(("port " + net.inputs[bit], net.inputs[bit]))
                continue
            if bit in owner:
                source = elements[owner[bit]]
                if source["clears"] in wanted:
                    found.add((source["label"], ", ".join(sorted(source["clears"]))))
                continue
            if bit in net.driver and cone(bit) & bad:
                stack.extend(source for source in net.fanin(*net.driver[bit]) if isinstance(source, int))
        return found

    # Print the pairs with generate indices folded, so that copies of one register share a line
    def folded(label):
        return re.sub(r"\[\d+\](?=\.)", "[*]", label)

    pairs = {}
    for name, own, bad in offenders:
        element = elements[name]
        receiver = (folded(element["label"]), element["domain"], ", ".join(sorted(own)))
        pairs.setdefault(receiver, set()).update((folded(source), clears)
                                                 for source, clears in sources_behind(element["data"], bad))
    for (label, clock, own), sources in sorted(pairs.items()):
        for source, clears in sorted(sources):
            print(f"reset-domains: OFFENDING {label} ({clock}, cleared by {own}) takes data from "
                  f"{source} (cleared at once by {clears})")
    print(f"reset-domains: {len(elements)} storage cells checked in {time.time() - started:.1f} s, "
          f"{len(offenders)} of them offending, {sum(len(sources) for sources in pairs.values())} folded pairs")

    # Find the storage cells that the other clock domain reads through logic
    source_memo = {}

    def sources(bit):
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if not isinstance(current, int) or current in source_memo:
                continue
            if current in owner:
                source_memo[current] = frozenset([owner[current]])
                continue
            if current not in net.driver:
                source_memo[current] = frozenset()
                continue
            inputs = net.fanin(*net.driver[current])
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs
                             if isinstance(source, int) and source not in source_memo)
                continue
            found = frozenset()
            for source in inputs:
                if isinstance(source, int):
                    found |= source_memo.get(source, frozenset())
            source_memo[current] = found
        return source_memo[bit] if isinstance(bit, int) else frozenset()

    read_across = set()
    for element in elements.values():
        for bit in element["data"]:
            read_across.update(name for name in sources(bit) if elements[name]["domain"] != element["domain"])

    # Tell whether a reset can only lower a load enable bit, or leaves it alone
    def reset_value(name, index):
        element = elements[name]
        cell = net.cells[name]
        if element["kind"] in ("$aldff", "$aldffe"):
            value = cell["connections"]["AD"][index]
            return int(value) if value in ("0", "1") else None
        if element["kind"] not in ("$adff", "$adffe"):
            return None
        value = cell["parameters"].get("ARST_VALUE", "")
        width = len(element["outputs"])
        if len(value) != width or value[width - 1 - index] not in "01":
            return None
        return int(value[width - 1 - index])

    monotone_memo = {}

    def raised_by_reset(bit, depth=0):
        if not isinstance(bit, int) or not cone(bit):
            return []
        if bit in monotone_memo:
            return monotone_memo[bit]
        if depth > 64:
            return [bit]
        monotone_memo[bit] = []
        if bit in net.inputs:
            found = []
        elif bit in owner:
            name = owner[bit]
            index = elements[name]["outputs"].index(bit)
            found = [] if elements[name]["clears"] and reset_value(name, index) == 0 else [bit]
        elif bit in net.driver and net.cells[net.driver[bit][0]]["type"] in ("$pos", "$buf", "$and", "$logic_and",
                                                                              "$reduce_and", "$mux", "$bwmux"):
            source = net.driver[bit]
            kind = net.cells[source[0]]["type"]
            inputs = net.fanin(*source)
            if kind in ("$mux", "$bwmux") and len(inputs) > 1:
                found = [bit]
            else:
                found = [item for input_bit in inputs for item in raised_by_reset(input_bit, depth + 1)]
        else:
            found = [bit]
        monotone_memo[bit] = found
        return found

    # Check that storage without a reset that the other domain reads loads only through enables that
    # a reset can only lower, because the clears of a reset spread and could otherwise load another entry
    crossing_storage = [name for name in read_across if not elements[name]["clears"]]
    print(f"reset-domains: {len(read_across)} storage cells are read by the other clock domain, "
          f"{len(crossing_storage)} of them without a reset")
    if not crossing_storage:
        fail("no storage cell without a reset is read by the other clock domain, so the load enable rule checked nothing")
    enable_pairs = {}
    for name in crossing_storage:
        element = elements[name]
        for bit in element["loads"]:
            raised = raised_by_reset(bit)
            if not raised:
                continue
            named = sorted({net.names[item] for item in raised if item in net.names}) or ["unnamed logic"]
            clears = ", ".join(sorted({item[1] if item[0] == "port" else ", ".join(sorted(item[1]))
                                       for item in cone(bit)}))
            key = (folded(element["label"]), element["domain"])
            enable_pairs.setdefault(key, set()).add((folded(net.names.get(bit, "an unnamed enable")), ", ".join(named), clears))
    for (label, clock), raised in sorted(enable_pairs.items()):
        for enable, named, clears in sorted(raised):
            print(f"reset-domains: OFFENDING {label} ({clock}, no reset, read by the other domain) loads through "
                  f"{enable}, which a reset can raise at {named} (registers behind it cleared at once by {clears})")
    print(f"reset-domains: {len(crossing_storage)} storage cells without a reset checked for their load enables, "
          f"{len(enable_pairs)} of them offending when folded")
    if pairs or unmatched or enable_pairs:
        print("reset-domains: FAIL")
        sys.exit(1)
    print("reset-domains: PASS")


if __name__ == "__main__":
    main()
