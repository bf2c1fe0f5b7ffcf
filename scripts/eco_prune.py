#!/usr/bin/env python3
"""Wire pruning of a metal-only ECO"""
import argparse
import re
import sys
from collections import defaultdict

ROUTE_LINE = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\w+)( TAPER)? \( (-?\d+) (-?\d+) \)(.*?)(;?)\s*$")
SECOND_POINT = re.compile(r"^\s*\( (\*|-?\d+) (\*|-?\d+) \)\s*$")
VIA_NAME = re.compile(r"^\s*(Via(\d+)\w*)\s*$")
PATCH = re.compile(r"^\s*RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def progress(message):
    print(f"eco_prune: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_prune: ERROR: {message}")


# Pin shapes of the cell library
def read_pins(paths):
    pins = defaultdict(lambda: defaultdict(list))
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "Metal1":
                pins[macro][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def place(rect, origin, orient, size, dbu):
    x1, y1, x2, y2 = rect
    width, height = size
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
    }
    if orient not in transforms:
        fail(f"orientation {orient} is not handled")
    ax, ay = transforms[orient](x1, y1)
    bx, by = transforms[orient](x2, y2)
    return (origin[0] + round(min(ax, bx) * dbu), origin[1] + round(min(ay, by) * dbu),
            origin[0] + round(max(ax, bx) * dbu), origin[1] + round(max(ay, by) * dbu))


def read_components(text):
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    components = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        words = entry.split()
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if match:
            components[words[0]] = (words[1], (int(match.group(1)), int(match.group(2))), match.group(3))
    return components


def net_entries(text):
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    body = text[start:end]
    pieces = body.split("\n    - ")
    return start, end, pieces


def parse_route(lines):
    """Elements of a net's routing: segments, vias and patches, each with its line."""
    elements = []
    for line in lines:
        match = ROUTE_LINE.match(line)
        if not match:
            fail(f"routing line not understood: {line.strip()}")
        layer, taper, x, y, rest, _ = match.groups()
        point = (int(x), int(y))
        second = SECOND_POINT.match(rest)
        via = VIA_NAME.match(rest)
        patch = PATCH.match(rest)
        if second:
            other = (point[0] if second.group(1) == "*" else int(second.group(1)),
                     point[1] if second.group(2) == "*" else int(second.group(2)))
            elements.append(("segment", layer, point, other, taper or ""))
        elif via:
            bottom = int(via.group(2))
            if layer != f"Metal{bottom}":
                fail(f"via {via.group(1)} drawn from {layer}")
            elements.append(("via", layer, point, via.group(1), taper or ""))
        elif patch:
            elements.append(("patch", layer, point, tuple(int(value) for value in patch.groups()), taper or ""))
        else:
            fail(f"routing line not understood: {line.strip()}")
    return elements


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def prune(elements, kept_shapes, removed_shapes, top_level):
    """Take away every branch that ends on no kept pin, and return the edges left."""
    nodes_by_layer = defaultdict(set)
    for kind, layer, point, other, _ in elements:
        nodes_by_layer[layer].add(point)
        if kind == "segment":
            nodes_by_layer[layer].add(other)
        elif kind == "via":
            nodes_by_layer[f"Metal{int(layer[5:]) + 1}"].add(point)

    # Split segments at every node on them
    edges = []
    for index, (kind, layer, point, other, taper) in enumerate(elements):
        if kind == "segment":
            if point[0] == other[0]:
                on = sorted(node for node in nodes_by_layer[layer]
                            if node[0] == point[0] and min(point[1], other[1]) <= node[1] <= max(point[1], other[1]))
            elif point[1] == other[1]:
                on = sorted(node for node in nodes_by_layer[layer]
                            if node[1] == point[1] and min(point[0], other[0]) <= node[0] <= max(point[0], other[0]))
            else:
                fail(f"diagonal segment on {layer}")
            for first, second in zip(on, on[1:]):
                edges.append(((layer, first), (layer, second), index))
            if len(on) == 1:
                edges.append(((layer, on[0]), (layer, on[0]), index))
        elif kind == "via":
            edges.append(((layer, point), (f"Metal{int(layer[5:]) + 1}", point), index))

    # Terminals of the kept pins
    terminals = set()
    for layer, nodes in nodes_by_layer.items():
        if layer != "Metal1":
            continue
        for node in nodes:
            if any(inside(node, rect) for rect in kept_shapes):
                terminals.add(("Metal1", node))
    # Keep every shape above the top changed layer, so that the change leaves those masks alone
    for a, b, index in edges:
        kind, layer = elements[index][0], elements[index][1]
        level = int(layer[5:]) + (1 if kind == "via" else 0)
        if level > top_level:
            terminals.update((a, b))
    touching_removed = set()
    for node in nodes_by_layer.get("Metal1", ()):
        if any(inside(node, rect) for rect in removed_shapes):
            touching_removed.add(("Metal1", node))
    if touching_removed & terminals - {node for node in terminals if node[0] != "Metal1"}:
        fail("a via lands on a kept pin and a removed one")

    # Peel leaves that end on no kept pin
    alive = set(range(len(edges)))
    degree = defaultdict(int)
    incident = defaultdict(list)
    for number, (a, b, _) in enumerate(edges):
        for node in {a, b}:
            degree[node] += 1
            incident[node].append(number)
    stack = [node for node in degree if degree[node] <= 1 and node not in terminals]
    while stack:
        node = stack.pop()
        if node in terminals:
            continue
        for number in incident[node]:
            if number not in alive:
                continue
            alive.discard(number)
            a, b, _ = edges[number]
            for end in {a, b}:
                degree[end] -= 1
                if degree[end] <= 1 and end not in terminals:
                    stack.append(end)
    kept = [edges[number] for number in sorted(alive)]
    live_nodes = {node for a, b, _ in kept for node in (a, b)}
    return kept, live_nodes, terminals


def write_route(elements, kept, live_nodes):
    lines = []
    for a, b, index in kept:
        kind, layer, point, other, taper = elements[index]
        if kind == "segment":
            if a == b:
                continue
            lines.append(f"{layer}{taper} ( {a[1][0]} {a[1][1]} ) ( {b[1][0]} {b[1][1]} )")
        else:
            lines.append(f"{layer}{taper} ( {point[0]} {point[1]} ) {other}")
    for kind, layer, point, other, taper in elements:
        if kind == "patch" and (layer, point) in live_nodes:
            lines.append(f"{layer}{taper} ( {point[0]} {point[1]} ) RECT ( {' '.join(str(value) for value in other)} )")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base release")
    parser.add_argument("--edited", required=True, help="DEF with the ECO's connections")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--added", required=True, help="list of the pins that the edit connects")
    parser.add_argument("--top-layer", default="Metal3", help="highest metal that the change may alter")
    arguments = parser.parse_args()

    pins, sizes = read_pins(arguments.lef)
    top_level = int(re.fullmatch(r"Metal(\d)", arguments.top_layer).group(1))
    text = open(arguments.edited).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = read_components(text)

    def shapes(connections):
        result = []
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master, origin, orient = components[instance]
            result += [place(rect, origin, orient, sizes[master], dbu) for rect in pins[master][pin]]
        return result

    base_connections = {}
    _, _, base_pieces = net_entries(open(arguments.base).read())
    for piece in base_pieces[1:]:
        header = piece[:piece.find("+ USE")] if "+ USE" in piece else piece
        base_connections[piece.split()[0]] = set(CONNECTION.findall(header))

    start, end, pieces = net_entries(text)
    owner = {}
    piece_of = {}
    for number, piece in enumerate(pieces[1:], start=1):
        name = piece.split()[0]
        piece_of[name] = number
        header = piece[:piece.find("+ USE")] if "+ USE" in piece else piece
        for connection in CONNECTION.findall(header):
            owner[connection] = name
    report = []
    pruned_nets = 0
    layers_removed = defaultdict(int)
    for number, piece in enumerate(pieces[1:], start=1):
        name = piece.split()[0]
        if name not in base_connections:
            continue
        header_end = piece.find("+ ROUTED")
        if header_end < 0:
            continue
        header = piece[:header_end]
        connections = set(CONNECTION.findall(header))
        removed = base_connections[name] - connections
        if not removed:
            continue
        lines = piece[header_end:].rstrip().split("\n")
        elements = parse_route(lines)
        kept_pins = base_connections[name] & connections

        kept, live_nodes, terminals = prune(elements, shapes(kept_pins), shapes(removed), top_level)
        new_lines = write_route(elements, kept, live_nodes)
        kept_indices = {index for _, _, index in kept}
        net_layers = set()
        for index, element in enumerate(elements):
            if index not in kept_indices and element[0] != "patch":
                layer = element[1] if element[0] == "segment" else element[3].split("_")[0]
                layers_removed[layer] += 1
                net_layers.add(layer)
        reached = {node for node in terminals if node in live_nodes}
        if len(kept_pins) > 1 and len(reached) < 1:
            fail(f"{name}: the kept wire reaches no kept pin")
        if new_lines:
            route = "      + ROUTED " + "\n      NEW ".join(new_lines) + " ;\n"
        else:
            route = ";\n"
        pieces[number] = header.rstrip() + "\n" + route.rstrip("\n")
        pruned_nets += 1
        report.append(f"{name} removed pins {len(removed)} kept pins {len(kept_pins)} "
                      f"elements {len(elements)} kept {len(new_lines)} removed on {' '.join(sorted(net_layers))}")

    added = []
    for name in sorted(piece_of):
        piece = pieces[piece_of[name]]
        header = piece[:piece.find("+ USE")] if "+ USE" in piece else piece
        for instance, pin in sorted(set(CONNECTION.findall(header)) - base_connections.get(name, set())):
            added.append(f"{name} {instance} {pin}")
    with open(arguments.added, "w") as out:
        out.write("\n".join(added) + "\n")

    with open(arguments.out, "w") as out:
        out.write(text[:start] + "\n    - ".join(pieces) + text[end:])
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
        out.write("removed elements by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers_removed.items())) + "\n")
    progress(f"pruned {pruned_nets} nets that lost pins; removed elements by layer: "
             + ", ".join(f"{layer} {count}" for layer, count in sorted(layers_removed.items())))


if __name__ == "__main__":
    main()
