#!/usr/bin/env python3
"""Routing of a metal-only ECO merged into its layout"""
import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def progress(message):
    print(f"eco_merge: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_merge: ERROR: {message}")


def nets(text):
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    pieces = text[start:end].split("\n    - ")
    return start, end, pieces


def split(piece):
    """Header with the connections, and the routing with its closing semicolon."""
    at = piece.find("+ ROUTED")
    if at < 0:
        body = piece.rstrip()
        if not body.endswith(";"):
            fail(f"net entry {piece.split()[0]} does not end with a semicolon")
        return body[:-1].rstrip(), ""
    return piece[:at].rstrip(), piece[at:].rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF that takes the routing")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--held", required=True, help="nets that the routing session held, one a line")
    parser.add_argument("--taps", help="tap nets of the routing session and the nets they join")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", required=True, help="list of the nets whose routing changed")
    arguments = parser.parse_args()

    held = {line.strip() for line in open(arguments.held) if line.strip()}
    taps = {}
    for line in open(arguments.taps) if arguments.taps else []:
        if line.strip():
            tap, name = line.split()
            taps[name] = tap
    layout = open(arguments.layout).read()
    _, _, routed_pieces = nets(open(arguments.routed).read())
    routed = {}
    for piece in routed_pieces[1:]:
        header, route = split(piece)
        routed[piece.split()[0]] = (header, route)

    start, end, pieces = nets(layout)
    changed = []
    seen = set()
    for number, piece in enumerate(pieces[1:], start=1):
        name = piece.split()[0]
        seen.add(name)
        if name not in routed:
            fail(f"{name} is not in the routed DEF")
        if name in held:
            if name in taps:
                header, route = split(piece)
                tap_route = routed[taps[name]][1]
                if not route or not tap_route:
                    fail(f"{name} or its tap has no wire")
                joined = route.rstrip(" ;") + "\n      NEW " + tap_route[len("+ ROUTED "):].rstrip(" ;") + " ;"
                pieces[number] = header + "\n      " + joined
                changed.append(name)
            continue
        header, route = split(piece)
        routed_header, routed_route = routed[name]
        if sorted(CONNECTION.findall(header)) != sorted(CONNECTION.findall(routed_header)):
            fail(f"{name} has other connections in the routed DEF")
        if " ".join(route.split()) == " ".join(routed_route.split()):
            continue
        pieces[number] = header + "\n      " + (routed_route if routed_route else ";") \
            + ("" if routed_route.endswith(";") or not routed_route else " ;")
        changed.append(name)
    extra = set(routed) - seen - set(taps.values()) - {taps[name] for name in taps}
    if extra:
        fail(f"{len(extra)} nets of the routed DEF are not in the layout")

    with open(arguments.out, "w") as out:
        out.write(layout[:start] + "\n    - ".join(pieces) + layout[end:])
    with open(arguments.changed, "w") as out:
        out.write("\n".join(sorted(changed)) + "\n")
    progress(f"{len(changed)} nets take the routing session's wires, {len(held)} held nets keep theirs")


if __name__ == "__main__":
    main()
