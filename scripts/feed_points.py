#!/usr/bin/env python3
"""Supply feed points of the block for the sign-off's static IR-drop run.

The block's supply pins are its TopMetal1 straps, which run north to south. The chip is assumed to
feed them from TopMetal2 straps that run east to west, one net every PITCH um: VDD at
y = FIRST_VDD + k * 2 * PITCH and VSS at y = FIRST_VDD + PITCH + k * 2 * PITCH, that is each net
every 302.4 um. A feed point stands wherever such a strap crosses a TopMetal1 strap of its net.

The points are read from the DEF's special wiring, and the script writes the [power] block of the
sign-off configuration between its two marker lines (--write), or fails when the block there differs
from what the DEF gives (--check).
"""
import argparse
import re
import sys

PITCH = 151.2
FIRST_VDD = 75.6
BEGIN = "# Feed points written by scripts/feed_points.py; do not edit by hand"
END = "# End of the feed points"


def straps(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"feed_points: {def_path} has no special nets")
    found = {}
    for net in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in ("VDD", "VSS"):
            continue
        for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", net):
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            if x0 != x1:
                sys.exit(f"feed_points: a TopMetal1 strap of {name} is not upright at x = {x0 / units}")
            found.setdefault(name, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    for name in ("VDD", "VSS"):
        if not found.get(name):
            sys.exit(f"feed_points: {def_path} has no TopMetal1 strap of {name}")
    return found


def block(found):
    lines = [BEGIN, "[power]"]
    for index, name in enumerate(("VDD", "VSS")):
        points = []
        for x, low, high in sorted(found[name]):
            y = FIRST_VDD + index * PITCH
            while y <= high:
                if y >= low:
                    points.append((x, y))
                y += 2 * PITCH
        points.sort(key=lambda p: (p[1], p[0]))
        lines.append(f"sources.{name} = [")
        for start in range(0, len(points), 10):
            row = ", ".join(f'["TopMetal1", {x:.2f}, {y:.1f}]' for x, y in points[start:start + 10])
            lines.append(f"    {row},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    wanted = block(straps(args.def_path))
    config = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(config)) != 1:
        sys.exit(f"feed_points: {args.config} needs one block between the marker lines")
    if args.write:
        open(args.config, "w").write(pattern.sub(lambda _: wanted, config))
        print(f"feed_points: wrote {wanted.count('TopMetal1')} feed points into {args.config}")
    elif pattern.search(config).group(0) != wanted:
        sys.exit(f"feed_points: the feed points in {args.config} differ from those of {args.def_path}; "
                 f"run scripts/feed_points.py --write")
    else:
        print(f"feed_points: {wanted.count('TopMetal1')} feed points in {args.config} match {args.def_path}")


if __name__ == "__main__":
    main()
