#!/usr/bin/env python3
"""Copy a gate netlist with one output bus of the top module turned into a wire.

The equivalence proof compares the RTL and a netlist without the scan outputs, which the RTL ties
low. The bus stays as a wire of the same name, so the last flop of each chain keeps its readers.
Only the top module's header and declaration change; anything else unexpected is an error.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    header = re.compile(rf"^module {re.escape(args.top)}\s*\(")
    name = re.compile(rf"(?<![\w\\$]){re.escape(args.port)}(?![\w$])")
    declaration = re.compile(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(args.port)}\s*;\s*$")

    lines = open(args.netlist).read().split("\n")
    starts = [i for i, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        sys.exit(f"drop_port: {len(starts)} headers of module {args.top} in {args.netlist}, expected 1")
    start = starts[0]
    end = start
    while ";" not in lines[end]:
        end += 1
        if end == len(lines):
            sys.exit(f"drop_port: the header of {args.top} never ends")

    # Take the port out of the header's list
    text = " ".join(lines[start:end + 1])
    if len(name.findall(text)) != 1:
        sys.exit(f"drop_port: {args.port} is not in the port list of {args.top} once")
    text = re.sub(rf",\s*{name.pattern}|{name.pattern}\s*,", "", text, count=1)
    if name.search(text):
        sys.exit(f"drop_port: {args.port} is still in the port list of {args.top}")
    lines[start:end + 1] = [text]

    # Declare it as a wire
    found = 0
    for i in range(start + 1, len(lines)):
        if lines[i].startswith("endmodule"):
            break
        match = declaration.match(lines[i])
        if match:
            lines[i] = f"{match.group(1)}wire{match.group(2) or ''} {args.port};"
            found += 1
    if found != 1:
        sys.exit(f"drop_port: {found} output declarations of {args.port} in {args.top}, expected 1")
    open(args.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
