#!/usr/bin/env python3
"""Outline of the block from a synthesized netlist: a 2:1 die at the starting utilization."""
import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_MARGIN = 10.0


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--utilization", type=float, default=62.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    cell_area = 0.0
    sram_area = 0.0
    flops = 0
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")
    print(f"outline: reading {args.netlist}", file=sys.stderr)
    for line in open(args.netlist):
        match = pattern.match(line)
        if not match:
            continue
        master = match.group(1)
        # Count each flop as its scan twin
        flop = re.match(r"sg13g2_dfrbpq_(\d)$", master)
        if flop:
            master = f"sg13g2_sdfrbpq_{flop.group(1)}"
            flops += 1
        if master not in sizes:
            sys.exit(f"outline: no LEF size for {master}")
        if master.startswith("RM_"):
            sram_area += sizes[master]
        else:
            cell_area += sizes[master]
    if cell_area == 0.0:
        sys.exit(f"outline: no cells read from {args.netlist}")

    # Solve w (2w + 20) = area for the core, then snap to sites and rows
    core_area = (cell_area + sram_area) / (args.utilization / 100.0)
    width = (-20.0 + math.sqrt(400.0 + 8.0 * core_area)) / 4.0
    width = round(width / SITE_WIDTH) * SITE_WIDTH
    height = round((2.0 * width + 20.0) / ROW_HEIGHT) * ROW_HEIGHT
    die_width = width + 2 * CORE_MARGIN
    die_height = height + 2 * CORE_MARGIN
    share = 100.0 * (cell_area + sram_area) / (width * height)
    print(f"outline: cells {cell_area:.0f} um2 with {flops} scan flops, SRAMs {sram_area:.0f} um2")
    print(f"outline: core {width:.2f} x {height:.2f} um, starting utilization {share:.2f}%")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {CORE_MARGIN:g} {CORE_MARGIN:g} {die_width - CORE_MARGIN:.2f} {die_height - CORE_MARGIN:.2f}")


if __name__ == "__main__":
    main()
