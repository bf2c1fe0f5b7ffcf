#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import re
import sys
from pathlib import Path

# Die fixed at RTL freeze, in um
OUTLINE = (1510.88, 3021.32)

SIDES = [
    (r"clk_smp|rst_smp_n|chan_valid\[\d+\]|chan_data\[\d+\]", "north"),
    (r"wb_in\[\d+\]", "west"),
    (r"wb_out\[\d+\]", "east"),
    (r"clk_hk|rst_hk_n|rpt_\w+(\[\d+\])?|scan_\w+(\[\d+\])?", "south"),
]


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        if not ok:
            self.failures += 1


def read_settings(config):
    settings = {}
    for line in config.read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lefs, inputs=None):
    sizes = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "INPUT"] and inputs is not None:
                inputs.setdefault(macro, set()).add(pin)
            elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND") and inputs is not None:
                inputs.get(macro, set()).discard(pin)
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "regions": {}, "groups": {}}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += words
                if words[-1] == ";":
                    store(design, section, statement)
                    statement = []
    return design


def store(design, section, words):
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = None
        halo = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "HALO":
                halo = [int(w) for w in words[index + 1:index + 5]]
        design["components"][name] = {"master": words[2], "place": place, "halo": halo}
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = {"layer": layer, "place": place, "net": words[words.index("NET") + 1].replace("\\", "")}
    elif section == "REGIONS":
        numbers = [int(w) for w in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words)) for w in w]
        design["regions"][name] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
    elif section == "GROUPS":
        plus = words.index("+") if "+" in words else len(words) - 1
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        design["groups"][name] = {"region": region, "members": [w.replace("\\", "") for w in words[2:plus]]}
    elif section == "NETS":
        head = words[:words.index("+")] if "+" in words else words
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", " ".join(head))
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, action="append", help="the flow's config.mk, and more settings files")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--spares", required=True, help="the spare cell plan")
    parser.add_argument("--used-spares", action="store_true",
                        help="a metal-only change has connected spares: count them apart, and hold the free ones to one share")
    args = parser.parse_args()
    check = Check()

    settings = {}
    for config in args.config:
        print(f"Reading {config}", flush=True)
        settings.update(read_settings(Path(config)))
    lanes = int(settings.get("LANES", "0"))
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    die_setting = [float(value) for value in settings.get("DIE_AREA", "").split()]

    # Flow settings
    check.result(settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"signals route up to Metal5 (MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')})")
    check.result(die_setting == [0.0, 0.0, OUTLINE[0], OUTLINE[1]],
                 f"DIE_AREA is the outline of the release (setting {settings.get('DIE_AREA')})")
    check.result(abs(halo - 40) < 0.5, f"SRAM halo 40 um (setting {halo:g} um)")
    check.result(settings.get("SCAN_CHAINS") == "16", f"16 scan chains (setting {settings.get('SCAN_CHAINS')})")
    check.result(2 <= lanes <= 5, f"LANES {lanes} within 2 to 5")

    inputs = {}
    sizes = read_sizes(args.lef, inputs)
    floorplan = None
    for label, path in (("floorplan", args.floorplan), ("placed", args.placed)):
        print(f"Reading {path}", flush=True)
        design = read_def(path)
        dbu = design["dbu"]
        die = [value / dbu for value in design["die"]]
        width, height = die[2] - die[0], die[3] - die[1]
        core = [min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
                max(r[2] for r in design["rows"]) / dbu, max(r[1] for r in design["rows"]) / dbu + 3.78]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = spare_area = 0.0
        for name, component in design["components"].items():
            if component["master"] not in sizes:
                check.result(False, f"{label}: no LEF size for {component['master']}")
                return 1
            cell_width, cell_height = sizes[component["master"]]
            if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            area += cell_width * cell_height
            if name.startswith("spare_"):
                spare_area += cell_width * cell_height
        share = 100.0 * area / core_area
        if label == "floorplan":
            check.result(abs(height / width - 2.0) < 0.01, f"outline {width:.1f} x {height:.1f} um is 2:1 within 1%")
            check.result(abs(width - OUTLINE[0]) < 0.01 and abs(height - OUTLINE[1]) < 0.01,
                         f"die {width:.2f} x {height:.2f} um is the outline of the release")
            check.result(abs(share - 62.0) < 2.0, f"starting utilization {share:.1f}% within 2 points of 62%")
            corridor = float(settings.get("CORRIDOR_HEIGHT", "0"))
            check_bands(check, design, sizes, core, lanes, halo, corridor, share)
            floorplan = design
            continue
        print(f"INFO  placed utilization {share:.1f}% of a {core_area / 1e6:.2f} mm2 core, "
              f"{100.0 * (area - spare_area) / core_area:.1f}% without the spare cells", flush=True)
    check_leaks(check, floorplan, design, sizes, settings)
    check_spares(check, floorplan, design, sizes, inputs, read_plan(Path(args.spares)), args.used_spares)
    check_macros(check, design, sizes, core, lanes, halo)
    check_pins(check, design, width, height)
    if args.used_spares:
        print("SKIP  scan chains: the routed layout's DEF has hold buffers on the shift paths; make eco-scan-check-final "
              "shifts every chain of the final netlist", flush=True)
    else:
        check_chains(check, design, settings)
    print(f"{check.failures} failed", flush=True)
    return 1 if check.failures else 0


def band_of(name):
    top = name.split("/")[0]
    lane = re.search(r"lane\D*(\d+)", top)
    if lane:
        return int(lane.group(1))
    return "corridor" if "wb_pipe" in top else "shared"


def unit_of(name):
    lane = re.match(r"g_lane\[\d+\]", name)
    if lane:
        return lane.group(0)
    return name.split("/")[0] if "/" in name else None


def check_bands(check, design, sizes, core, lanes, halo, corridor, core_share):
    dbu = design["dbu"]
    stacks = {}
    for name, component in design["components"].items():
        band = band_of(name)
        if component["master"].startswith("RM_IHPSG13") and isinstance(band, int):
            height = sizes[component["master"]][1]
            y = component["place"][1] / dbu
            low, high = stacks.get(band, (1e9, -1e9))
            stacks[band] = (min(low, y), max(high, y + height))
    if sorted(stacks) != list(range(lanes)):
        check.result(False, f"SRAMs found for lanes {sorted(stacks)} of {lanes}")
        return

    # Bound the bands by their SRAM stacks
    # Lane 0 reaches the core's top, lane 1 ends at the corridor and lane 2 starts below it. Two lane
    # bands that meet share the channel between their SRAMs.
    top = {}
    bottom = {}
    for lane in range(lanes):
        low, high = stacks[lane]
        if lane == 0:
            top[lane] = core[3]
        elif lane == 2:
            top[lane] = high
        else:
            top[lane] = (high + stacks[lane - 1][0]) / 2
        if lane == 1 or lane == lanes - 1:
            bottom[lane] = low
        else:
            bottom[lane] = (low + stacks[lane + 1][1]) / 2
    corridor_bottom = bottom[1] - corridor
    shared_top = bottom[lanes - 1] if lanes > 2 else corridor_bottom
    top["shared"], bottom["shared"] = shared_top, core[1]

    area = {band: 0.0 for band in top}
    for name, component in design["components"].items():
        band = band_of(name)
        if band in area and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_width, cell_height = sizes[component["master"]]
            area[band] += cell_width * cell_height
    width = core[2] - core[0]
    for band in sorted(top, key=lambda b: -top[b]):
        share = 100.0 * area[band] / (width * (top[band] - bottom[band]))
        check.result(share < core_share + 3.0,
                     f"band {band} (y {bottom[band]:.0f} to {top[band]:.0f}) starts at {share:.1f}%, "
                     f"within 3 points above the core's {core_share:.1f}%")


def check_leaks(check, floorplan, design, sizes, settings):
    try:
        limit = float(settings["BAND_LEAK_LIMIT"])
    except (KeyError, ValueError):
        check.result(False, f"BAND_LEAK_LIMIT is not a number ({settings.get('BAND_LEAK_LIMIT')})")
        return
    if not floorplan["groups"]:
        check.result(False, "the floorplan DEF draws no unit areas (no GROUPS)")
        return

    # Sum each unit's placed cells, and those whose middle lies outside its area
    # A unit's cells are its group's members in the floorplan, so that buffers added later in its
    # hierarchy count as buffers, which belong to no unit.
    dbu = design["dbu"]
    print(f"INFO  {'unit':<22} {'cells':>7} {'outside':>8} {'area %':>7} {'farthest um':>12}", flush=True)
    for name, group in sorted(floorplan["groups"].items()):
        boxes = [tuple(v / dbu for v in box) for box in floorplan["regions"].get(group["region"], [])]
        if not boxes:
            check.result(False, f"unit area {name} has no region")
            continue
        cells = out = removed = 0
        area = out_area = far = 0.0
        for member in group["members"]:
            component = design["components"].get(member)
            if component is None:
                removed += 1
                continue
            cell_width, cell_height = sizes[component["master"]]
            cells += 1
            area += cell_width * cell_height
            if component["place"] is None:
                distance = float("inf")
            else:
                x = component["place"][0] / dbu + cell_width / 2
                y = component["place"][1] / dbu + cell_height / 2
                distance = min(max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0) for box in boxes)
            if distance > 0:
                out += 1
                out_area += cell_width * cell_height
                far = max(far, distance)
        if cells == 0:
            check.result(False, f"unit area {name} holds no cell")
            continue
        share = 100.0 * out_area / area
        print(f"INFO  {name:<22} {cells:>7} {out:>8} {share:>7.2f} {far:>12.1f}   ({removed} removed by repair)", flush=True)
        drawn = ", ".join(f"x {b[0]:.0f} to {b[2]:.0f} y {b[1]:.0f} to {b[3]:.0f}" for b in boxes)
        check.result(share <= limit, f"{name} keeps to its area ({drawn}): {share:.2f}% of its cell area "
                     f"outside, limit {limit:g}%")


def read_plan(path):
    plan = {"cells": [], "units": {}, "needs": {}, "hots": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            plan["cells"].append((words[1], words[2], int(words[3])))
        elif words[0] == "tie":
            plan["tie"] = (words[1], words[2], int(words[3]))
        elif words[0] in ("distance", "pitch"):
            plan[words[0]] = float(words[1])
        elif words[0] == "unit":
            plan["units"][words[1]] = words[2]
        elif words[0] == "need":
            plan["needs"][words[1]] = {words[i]: int(words[i + 1]) for i in range(2, len(words), 2)}
        elif words[0] == "hot":
            plan["hots"].append((words[1], int(words[2]), words[3]))
        else:
            raise ValueError(f"spare plan: unknown line '{line}'")
    return plan


def check_spares(check, floorplan, design, sizes, inputs, plan, used_allowed=False):
    dbu = design["dbu"]
    components = design["components"]
    classes = {master: cls for master, cls, _ in plan["cells"]}
    tie_master, tie_pin, tie_fanout = plan["tie"]
    connections = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                connections.setdefault(inst, []).append((pin, net))
    tie_nets = {}
    for net, pins in design["nets"].items():
        drivers = [inst for inst, pin in pins if pin == tie_pin and components.get(inst, {}).get("master") == tie_master]
        if len(drivers) == 1:
            tie_nets[net] = len(pins) - 1

    def centre(component):
        width, height = sizes[component["master"]]
        return (component["place"][0] / dbu + width / 2, component["place"][1] / dbu + height / 2)

    claimed = set()
    taken = set()
    print(f"INFO  {'spares':<12} {'clusters':>8} {'cells':>6} by class", flush=True)
    for unit, region in plan["units"].items():
        boxes = [tuple(v / dbu for v in box) for box in floorplan["regions"].get(region, [])]
        members = floorplan["groups"].get(region, {}).get("members", [])
        if not boxes or not members:
            check.result(False, f"spares of {unit}: no area or no cells for region {region} in the floorplan")
            continue
        prefix = f"spare_{unit}_c"
        spares = {name: c for name, c in components.items() if name.startswith(prefix)}
        claimed.update(spares)

        # Set apart the spares that a change has connected
        used = {}
        if used_allowed:
            for name, component in spares.items():
                pins = dict(connections.get(name, []))
                outputs = [pin for pin, net in pins.items()
                           if pin not in inputs.get(component["master"], set()) and len(design["nets"][net]) > 1]
                if component["master"] != tie_master and outputs:
                    used[name] = component
            counts = {}
            for component in used.values():
                counts[component["master"]] = counts.get(component["master"], 0) + 1
            print(f"INFO  {unit:<12} used {len(used)}: "
                  + (" ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(counts.items())) or "none"),
                  flush=True)
            taken.update(used)
            spares = {name: c for name, c in spares.items() if name not in used}
        clusters = {name[len(prefix):].split("_")[0] for name in spares}

        # Count by class against the need
        have = {}
        for name, component in spares.items():
            cls = classes.get(component["master"], "tie" if component["master"] == tie_master else "other")
            have[cls] = have.get(cls, 0) + 1
        need = plan["needs"].get(unit, {})
        if used_allowed:
            need = {cls: (count + 1) // 2 for cls, count in need.items()}
        short = [f"{cls} {have.get(cls, 0)} of {count}" for cls, count in need.items() if have.get(cls, 0) < count]
        wanted = {master: count for master, _, count in plan["cells"]}
        members = {}
        for name, component in spares.items():
            if component["master"] in wanted:
                cluster = members.setdefault(name[len(prefix):].split("_")[0], {})
                cluster[component["master"]] = cluster.get(component["master"], 0) + 1
        incomplete = [] if used_allowed else sorted(cluster for cluster, cells in members.items() if cells != wanted)
        check.result(bool(clusters) and not incomplete and not short and "other" not in have,
                     f"spares of {unit}: {len(clusters)} clusters (at least one), {len(incomplete)} incomplete, "
                     + ("free ones against one share, " if used_allowed else "") + f"needs by class {'met' if not short else 'short: ' + ', '.join(short)}")

        # Keep every spare in its unit's area and wired as a spare
        outside = []
        miswired = []
        for name, component in spares.items():
            if component["place"] is None:
                outside.append(name)
                continue
            x, y = centre(component)
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                outside.append(name)
            pins = dict(connections.get(name, []))
            if component["master"] == tie_master:
                if tie_nets.get(pins.get(tie_pin), tie_fanout + 1) > tie_fanout:
                    miswired.append(name)
                continue
            wanted = inputs.get(component["master"], set())
            tied = {pin for pin, net in pins.items() if net in tie_nets}
            loaded = [pin for pin, net in pins.items() if pin not in wanted and len(design["nets"][net]) > 1]
            if tied != wanted or loaded:
                miswired.append(name)
        check.result(not outside, f"spares of {unit}: {len(spares) - len(outside)} of {len(spares)} inside its area"
                     + (f", first outside {sorted(outside)[0]}" if outside else ""))
        check.result(not miswired, f"spares of {unit}: inputs tied through {tie_master}, at most {tie_fanout} a tie, "
                     f"outputs open ({len(miswired)} otherwise" + (f", first {sorted(miswired)[0]}" if miswired else "") + ")")

        summary = " ".join(f"{cls} {count}" for cls, count in sorted(have.items()))
        print(f"INFO  {unit:<12} {len(clusters):>8} {len(spares):>6} {summary}", flush=True)
    stray = [name for name in components if name.startswith("spare_") and name not in claimed]
    check.result(not stray, f"{len(stray)} spare cells outside the plan's units")
    check_spare_reach(check, floorplan, design, sizes, plan, centre, taken, skip_no_unit=used_allowed)


def check_spare_reach(check, floorplan, design, sizes, plan, centre, taken=(), skip_no_unit=False):
    """Largest distance from a standard cell to the nearest spare of each master, by unit."""
    components = design["components"]
    limit = plan["distance"]
    unit_of_member = {}
    for unit, region in plan["units"].items():
        for member in floorplan["groups"].get(region, {}).get("members", []):
            unit_of_member[member] = unit
    cells = {}
    for name, component in components.items():
        if name.startswith("spare_") or component["place"] is None or sizes[component["master"]][1] > 4:
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if skip_no_unit and name not in unit_of_member:
            continue
        cells.setdefault(unit_of_member.get(name, "no unit"), []).append(centre(component))
    if skip_no_unit:
        print("SKIP  cells of no unit: on the routed layout they are the buffers of routing-stage repair, which the "
              "placed layout's check does not see", flush=True)

    # Bucket the spares of each master
    # With buckets as wide as the limit, a spare outside the 3 by 3 buckets around a cell lies at least
    # the limit away, so a nearer one found inside them is the nearest.
    reach = {unit: (0.0, "none") for unit in cells}
    for master, _, _ in plan["cells"]:
        points = [centre(c) for n, c in components.items()
                  if n.startswith("spare_") and n not in taken and c["master"] == master and c["place"] is not None]
        if not points:
            check.result(False, f"no spare {master} placed")
            return
        buckets = {}
        for x, y in points:
            buckets.setdefault((int(x // limit), int(y // limit)), []).append((x, y))
        near = {}
        for unit, unit_cells in cells.items():
            for x, y in unit_cells:
                key = (int(x // limit), int(y // limit))
                if key not in near:
                    near[key] = [p for i in (-1, 0, 1) for j in (-1, 0, 1) for p in buckets.get((key[0] + i, key[1] + j), [])]
                distance = min((abs(x - px) + abs(y - py) for px, py in near[key]), default=float("inf"))
                if distance > limit:
                    distance = min(abs(x - px) + abs(y - py) for px, py in points)
                if distance > reach[unit][0]:
                    reach[unit] = (distance, master)
    for unit, (distance, master) in sorted(reach.items()):
        check.result(distance <= limit, f"every cell of {unit} ({len(cells[unit])}) within {distance:.1f} um of a spare "
                     f"of each master (worst {master}), limit {limit:g} um")


def check_macros(check, design, sizes, core, lanes, halo):
    dbu = design["dbu"]
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    check.result(len(macros) == 2 * lanes + 1, f"{len(macros)} SRAMs for {lanes} lanes")
    boxes = []
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        x, y, orientation = macro["place"][0] / dbu, macro["place"][1] / dbu, macro["place"][2]
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
        check.result(macro["halo"] == [round(halo * dbu)] * 4, f"{name} has a {halo:g} um halo")
        check.result(abs(x - core[0]) < 0.01, f"{name} stands at the west core edge (x {x:.2f})")
        lane = re.search(r"lane\D*(\d+)", name.split("/")[0])
        if lane is None:
            check.result(orientation == "N" and y < core[1] + 4 * halo,
                         f"{name} faces down (R0) near the south edge ({orientation}, y {y:.1f})")
            continue
        lane = int(lane.group(1))
        partner = [n for n in macros if n != name and re.search(rf"lane\D*{lane}\D", n.split("/")[0] + "/")]
        partner_y = macros[partner[0]]["place"][1] / dbu if partner else None
        if re.search("context", name):
            check.result(orientation == "N" and partner_y is not None and y > partner_y,
                         f"{name} is lane {lane}'s top SRAM, R0 ({orientation})")
        else:
            check.result(orientation == "FS" and partner_y is not None and y < partner_y,
                         f"{name} is lane {lane}'s bottom SRAM, MX ({orientation})")
        if lane > 0:
            above = [n for n in macros if re.search(rf"lane\D*{lane - 1}\D", n.split("/")[0] + "/")]
            check.result(all(macros[n]["place"][1] > macro["place"][1] for n in above),
                         f"{name} lies south of lane {lane - 1}")

    # Keep-outs
    intruders = 0
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") or component["place"] is None:
            continue
        width, height = sizes[component["master"]]
        x, y = component["place"][0] / dbu, component["place"][1] / dbu
        for box in boxes:
            if x < box[2] - 0.001 and x + width > box[0] + 0.001 and y < box[3] - 0.001 and y + height > box[1] + 0.001:
                intruders += 1
                break
    check.result(intruders == 0, f"no cell within an SRAM's halo ({intruders} found)")


def check_pins(check, design, width, height):
    dbu = design["dbu"]
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = next((s for pattern, s in SIDES if re.fullmatch(pattern, name)), None)
        if pin["place"] is None or side is None:
            misplaced.append(name)
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        actual = {"north": abs(y - height) < 1, "south": abs(y) < 1, "west": abs(x) < 1, "east": abs(x - width) < 1}
        if not actual[side]:
            misplaced.append(name)
    check.result(not misplaced, f"every pin on its edge ({len(misplaced)} misplaced: {' '.join(misplaced[:5])})")
    for clock, y_edge in (("clk_smp", height), ("clk_hk", 0.0)):
        x = design["pins"][clock]["place"][0] / dbu
        check.result(abs(x - width / 2) < 0.05 * width, f"{clock} at the middle of its edge (x {x:.1f} of {width:.1f})")
    unaligned = [bit for bit in range(136)
                 if design["pins"][f"wb_in[{bit}]"]["place"][1] != design["pins"][f"wb_out[{bit}]"]["place"][1]
                 or design["pins"][f"wb_in[{bit}]"]["layer"] != design["pins"][f"wb_out[{bit}]"]["layer"]]
    check.result(not unaligned, f"wb_in and wb_out bits share y and layer ({len(unaligned)} differ)")
    layers = {design["pins"][f"wb_in[{bit}]"]["layer"] for bit in range(136)}
    check.result(layers <= {"Metal3", "Metal5"}, f"pass-through pins on Metal3 and Metal5 ({' '.join(sorted(layers))})")


def check_chains(check, design, settings):
    first_stage = re.compile(settings.get("SYNC_FIRST_STAGE", "").replace("$$", "$"))
    components = design["components"]
    pins_of = {}
    loads = {}
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins_of.setdefault(inst, {})[pin] = net
            if pin in ("Q", "X", "Y", "GCLK", "L_LO", "L_HI"):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}

    def passes(inst, pin):
        return pin == "A" and components[inst]["master"].startswith("sg13g2_buf")

    def clock_of(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net]
            source = driver.get(net)
            if source is None:
                return net
            cell, pin = source
            inputs = {"X": "A", "GCLK": "CLK"}
            if pin not in inputs or inputs[pin] not in pins_of[cell]:
                return net
            net = pins_of[cell][inputs[pin]]
        return net

    def next_stops(net):
        stops = []
        queue = [net]
        while queue:
            current = queue.pop()
            if current in port_of_net and port_of_net[current].startswith("scan_out"):
                stops.append(("PIN", port_of_net[current]))
            for inst, pin in loads.get(current, []):
                if pin == "SCD":
                    stops.append((inst, pin))
                elif passes(inst, pin):
                    queue.append(pins_of[inst]["X"])
        return stops

    chains = int(settings.get("SCAN_CHAINS", "16"))
    stitched = set()
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        flops = []
        ends_at_port = False
        while net is not None and len(flops) <= len(pins_of):
            stops = next_stops(net)
            if len(stops) != 1:
                break
            inst, pin = stops[0]
            if inst == "PIN":
                ends_at_port = pin == f"scan_out[{chain}]"
                break
            flops.append(inst)
            net = pins_of[inst].get("Q")
        clocks = {clock_of(flop) for flop in flops}
        expected = "clk_hk" if chain == chains - 1 else "clk_smp"
        check.result(ends_at_port and clocks == {expected},
                     f"chain {chain}: {len(flops)} flops from scan_in to scan_out on {' '.join(sorted(clocks)) or 'no clock'}")
        if flops:
            check.result(not first_stage.search(flops[-1]), f"chain {chain} ends on {flops[-1]}, no synchronizer first stage")
        stitched.update(flops)
    scan_flops = [n for n, c in components.items() if c["master"].startswith("sg13g2_sdfrbpq") and not n.startswith("spare_")]
    spare_flops = [n for n, c in components.items() if c["master"].startswith("sg13g2_sdfrbpq") and n.startswith("spare_")]
    plain_flops = [n for n, c in components.items() if re.match(r"sg13g2_(dfrbp|dfrbpq)_", c["master"])]
    check.result(len(stitched) == len(scan_flops) and not plain_flops and not stitched & set(spare_flops),
                 f"{len(stitched)} of {len(scan_flops)} scan flops stitched, {len(plain_flops)} plain flops left, "
                 f"{len(stitched & set(spare_flops))} of {len(spare_flops)} spare flops on a chain")


if __name__ == "__main__":
    sys.exit(main())
