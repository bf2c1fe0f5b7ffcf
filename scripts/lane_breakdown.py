#!/usr/bin/env python3
"""Lane size by unit and flops by purpose, from the lane's synthesis by unit."""
import re
import sys
from collections import defaultdict

FLOP_CELL = r"sg13g2_dfrbpq_\d"
SRAM_CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Purpose of each register, by unit and name (first match wins)
PURPOSES = [
    ("bank", r"^(timing_stage|carrier_stage|moment_stage)\.(bank\d?_state|bank_state|bank_gains|bank_ckp|bank_cki|bank_config)"),
    ("table copy", r"^constellation_table\.|^carrier_stage\.(bank_lock|block_detect|block_fold|detect_table|fold_table)|^context_ctrl\.carrier_table"),
    ("per-carrier flags", r"^lane_input\.(enabled|context_valid|required_valid|restart|relock|constellation)\b"),
    ("restore buffer", r"^context_ctrl\.(slot_|staged_)"),
    ("load register", r"^context_ctrl\.(timing_load_state|carrier_load_state|moment_load_state|timing_tkp|timing_tki|carrier_ckp|carrier_cki|moment_(carrier|log2_len|constellation|required))"),
    ("save buffer", r"^context_ctrl\.save_"),
    ("SRAM interface", r"^context_ctrl\.(context_|moment_)(write_data|write_mask|address)|^sram_256x64"),
    ("configuration queue", r"^config_queue\."),
    ("record register and queue", r"^moment_stage\.rec\b|^record_queue\."),
    ("delay line", r"delay|^lane_input\.(repeat_data|track_sample)|gains_11"),
]


def module_of_flops(netlist):
    counts = defaultdict(int)
    module = None
    pattern = re.compile(r"^\s*" + FLOP_CELL + r"\s+\\?(\S+)")
    for line in open(netlist):
        if line.startswith("module "):
            module = line.split()[1].split("(")[0].split("$")[0]
            continue
        match = pattern.match(line)
        if match:
            name = re.sub(r"\$_.*", "", match.group(1))
            name = re.sub(r"\[\d+\]", "", name)
            counts[module + "." + name] += 1
    return counts


def unit_cells(log):
    units = {}
    unit = None
    for line in open(log):
        match = re.match(r"^=== (.+) ===$", line)
        if match:
            unit = match.group(1)
            continue
        match = re.match(r"^\s+(\d+)\s+([\d.]+) cells$", line)
        if match and unit and unit != "design hierarchy":
            units.setdefault(unit.split("$")[0], [0, 0.0, 0, 0.0])
            units[unit.split("$")[0]][0] += int(match.group(1))
            units[unit.split("$")[0]][1] += float(match.group(2))
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and unit and unit != "design hierarchy" and match.group(3) in (SRAM_CELL,):
            units[unit.split("$")[0]][2] += int(match.group(1))
            units[unit.split("$")[0]][3] += float(match.group(2))
    return units


def main():
    log, netlist = sys.argv[1], sys.argv[2]
    print("Reading", log, "and", netlist, file=sys.stderr)
    units = unit_cells(log)
    if not units:
        sys.exit("no unit counts in " + log)
    flops = module_of_flops(netlist)
    if not flops:
        sys.exit("no flops in " + netlist)

    unit_flops = defaultdict(int)
    for name, count in flops.items():
        unit_flops[name.split(".")[0]] += count
    print("Units (cells and area without SRAM macros, flops)")
    total = [0, 0.0, 0]
    for unit, (cells, area, srams, sram_area) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:22s} {cells - srams:7d} {(area - sram_area) / 1e6:8.4f} mm2 {unit_flops[unit]:6d} flops")
        total[0] += cells - srams
        total[1] += area - sram_area
        total[2] += unit_flops[unit]
    print(f"  {'all units':22s} {total[0]:7d} {total[1] / 1e6:8.4f} mm2 {total[2]:6d} flops")

    purposes = defaultdict(int)
    for name, count in flops.items():
        for purpose, pattern in PURPOSES:
            if re.search(pattern, name):
                purposes[purpose] += count
                break
        else:
            purposes["pipeline and control"] += count
    print("Flops by purpose")
    for purpose, count in sorted(purposes.items(), key=lambda item: -item[1]):
        print(f"  {purpose:28s} {count:6d}")
    print(f"  {'all':28s} {sum(purposes.values()):6d}")


if __name__ == "__main__":
    main()
