#!/usr/bin/env python3
"""Nets whose extracted capacitance differs between two SPEF files of the same netlist

Writes each net whose total capacitance in the second file differs from the first by more than the
tolerance, and each net that only one file holds, one DEF-style name a line. A metal-only change
couples its new wires to the nets beside them, so a net that the change never rewired can still read
another capacitance; the endpoint comparison counts a path over such a net as touched.
"""
import argparse
import sys


def read(path):
    names, caps, in_map = {}, {}, False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_changed_nets: ERROR: unparsed line in {path}: {line.strip()}")
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    if not caps:
        sys.exit(f"spef_changed_nets: ERROR: no net in {path}")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--tolerance", type=float, default=0.0,
                        help="in the files' capacitance unit; 0 takes every net whose figure differs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base, changed = read(args.base), read(args.changed)
    nets = sorted(name for name in set(base) | set(changed)
                  if name not in base or name not in changed or abs(base[name] - changed[name]) > args.tolerance)
    with open(args.out, "w") as out:
        for name in nets:
            out.write(name + "\n")
    print(f"spef_changed_nets: {len(nets)} of {len(base)} nets differ by more than {args.tolerance}")


if __name__ == "__main__":
    main()
