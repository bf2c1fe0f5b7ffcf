#!/usr/bin/env python3
"""Exceptions of the ECO's frozen check, from the cells that the ECO session added and removed.

The sign-off's frozen check fails on every start cell that the ECO removed (placement) and on every
register that it added or removed (clock tree). The session lists both, and this script writes them
into the except list of the ECO's sign-off configuration between its two marker lines (--write), or
fails when the list there differs (--check). A register's reason is its line in eco/registers.txt,
and every other removed cell is a gate that the edit swept.
"""
import argparse
import re
import sys

BEGIN = "# Frozen exceptions written by scripts/eco_frozen.py; do not edit by hand"
END = "# End of the frozen exceptions"
REGISTER = re.compile(r"^sg13g2_s?dfrbpq_")


def cells(path):
    found = []
    for line in open(path):
        fields = line.split()
        if fields:
            found.append((fields[0].replace("\\", ""), fields[1]))
    return found


def reasons(path):
    found = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        kind, register, reason = line.split(None, 2)
        found[register] = (kind, reason.strip())
    return found


def register_of(name):
    return name.split("$_")[0]


def shown(name):
    return name.replace("/", ".")


def block(added, removed, registers):
    lines = [BEGIN, "except = ["]
    groups = {"new": [], "removed": []}
    swept = []
    for name, master in added:
        if REGISTER.match(master):
            groups["new"].append(name)
    for name, master in removed:
        if REGISTER.match(master):
            groups["removed"].append(name)
        else:
            swept.append((name, master))
    for kind, title in (("new", "Registers that the patch adds"), ("removed", "Registers that the patch removes")):
        lines.append(f"    # {title}")
        for name in groups[kind]:
            entry = registers.get(register_of(name))
            if entry is None or entry[0] != kind:
                sys.exit(f"eco_frozen: {name} is not listed as {kind} in the register list")
            lines.append(f'    "{shown(name)}",  # {entry[1]}')
    lines.append("    # Gates of the base release left driving nothing once the old logic was replaced, swept by the edit")
    for name, master in swept:
        lines.append(f'    "{shown(name)}",  # {master}')
    lines.append("]")
    lines.append(END)
    listed = {register for register, (kind, _) in registers.items() if kind in groups}
    given = {register_of(name) for kind in groups for name in groups[kind]}
    if listed != given:
        sys.exit(f"eco_frozen: the register list and the session disagree on {sorted(listed ^ given)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--added", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--config", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"eco_frozen: {args.config} has no frozen exception markers")
    new = block(cells(args.added), cells(args.removed), reasons(args.registers))
    current = pattern.search(text).group(0)
    count = new.count('",  #')
    if args.check:
        if current != new:
            sys.exit(f"eco_frozen: the frozen exceptions of {args.config} differ from the ECO session's {count} cells")
        print(f"eco_frozen: {count} frozen exceptions agree with the ECO session")
    else:
        open(args.config, "w").write(pattern.sub(lambda _: new, text))
        print(f"eco_frozen: wrote {count} frozen exceptions into {args.config}")


if __name__ == "__main__":
    main()
