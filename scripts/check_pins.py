#!/usr/bin/env python3
# Abstract pin check
import argparse
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path


class LefError(Exception):
    pass


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: '{word}' is not a number") from None


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    with open(path) as text:
        for count, line in enumerate(text, 1):
            where = f"{path}:{count}"
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]

            # Shapes of a pin
            if in_port:
                if keyword == "END":
                    in_port = False
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None or len(words) < 6 or words[5] != ";":
                        raise LefError(f"{where}: unreadable RECT '{line.strip()}'")
                    box = tuple(number(word, where) for word in words[1:5])
                    pins[pin]["shapes"].add((layer, box))
                else:
                    raise LefError(f"{where}: '{keyword}' inside a PORT is not read by this check")
                continue

            # Obstructions are left to the sign-off's comparison of the committed views
            if in_obs:
                if keyword == "END":
                    in_obs = False
                continue

            if pin is not None:
                if keyword == "DIRECTION":
                    pins[pin]["direction"] = words[1]
                elif keyword == "USE":
                    pins[pin]["use"] = words[1]
                elif keyword == "PORT":
                    in_port = True
                    layer = None
                elif keyword == "END":
                    if words[1:2] != [pin]:
                        raise LefError(f"{where}: END {' '.join(words[1:2])} inside pin {pin}")
                    pin = None
                elif not keyword.startswith(("ANTENNA", "SHAPE")):
                    raise LefError(f"{where}: '{keyword}' inside pin {pin} is not read by this check")
                continue

            if keyword == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: a second MACRO {words[1]}")
                macro = words[1]
            elif keyword == "SIZE" and macro is not None:
                if len(words) < 5 or words[2] != "BY":
                    raise LefError(f"{where}: unreadable SIZE '{line.strip()}'")
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{where}: pin {pin} appears twice")
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif keyword == "OBS":
                in_obs = True
    if macro is None or size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if in_port or in_obs or pin is not None:
        raise LefError(f"{path}: ends inside a pin or an obstruction")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of a built abstract with a released one.")
    parser.add_argument("--reference", required=True, help="the released LEF")
    parser.add_argument("--built", required=True, help="the LEF that make views wrote")
    parser.add_argument("--positions", action="store_true",
                        help="also hold the outline and every pin's shapes to the release, for a layout on its outline")
    args = parser.parse_args()

    abstracts = []
    for path in (args.reference, args.built):
        print(f"Reading {path}", flush=True)
        try:
            abstracts.append(read_abstract(path))
        except (OSError, LefError) as error:
            print(f"FAIL  {error}", flush=True)
            print("1 failed", flush=True)
            return 1
    (ref_macro, ref_size, ref_pins), (new_macro, new_size, new_pins) = abstracts
    failures = 0

    def result(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        failures += not ok

    # Pin names
    result(new_macro == ref_macro, f"macro {new_macro}, released as {ref_macro}")
    print(f"INFO  SIZE {new_size[0]} BY {new_size[1]}, released {ref_size[0]} BY {ref_size[1]}", flush=True)
    missing = sorted(set(ref_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(ref_pins))
    result(not missing, f"{len(ref_pins) - len(missing)} of {len(ref_pins)} released pins present"
           f"{' (missing: ' + ' '.join(missing[:8]) + ')' if missing else ''}")
    result(not extra, f"no pin beyond the release{' (extra: ' + ' '.join(extra[:8]) + ')' if extra else ''}")
    common = sorted(set(ref_pins) & set(new_pins))

    # Direction, use and layers of each pin
    for key, label in (("direction", "direction"), ("use", "use"), ("layers", "layers")):
        differ = [name for name in common if attribute(ref_pins[name], key) != attribute(new_pins[name], key)]
        result(not differ, f"every pin keeps its {label} ({len(differ)} of {len(common)} differ"
               f"{': ' + ' '.join(differ[:8]) if differ else ''})")

    # Edge and order along each edge
    try:
        ref_edges = edges(ref_pins, ref_size)
        new_edges = edges(new_pins, new_size)
    except LefError as error:
        result(False, str(error))
        return 1
    signals = [name for name in common if name in ref_edges and name in new_edges]
    moved = [name for name in signals if ref_edges[name][0] != new_edges[name][0]]
    result(not moved, f"every signal pin keeps its edge ({len(moved)} of {len(signals)} differ"
           f"{': ' + ' '.join(moved[:8]) if moved else ''})")
    for edge in ("north", "south", "west", "east"):
        released = [name for name in sorted(ref_edges, key=lambda n: ref_edges[n][1]) if ref_edges[name][0] == edge]
        built = [name for name in sorted(new_edges, key=lambda n: new_edges[n][1]) if new_edges[name][0] == edge]
        first = next((index for index, pair in enumerate(zip(released, built)) if pair[0] != pair[1]), None)
        same = first is None and len(released) == len(built)
        where = "" if same else (f": position {first} holds {built[first]}, released {released[first]}"
                                 if first is not None else ": counts differ")
        result(same, f"{edge} edge keeps its {len(released)} pins in the released order{where}")

    # Outline and pin shapes of a layout on the released outline
    if args.positions:
        result(new_size == ref_size, f"outline {new_size[0]} by {new_size[1]}, released {ref_size[0]} by {ref_size[1]}")
        for label, names in (("signal", [n for n in common if ref_pins[n]["use"] not in ("POWER", "GROUND")]),
                             ("supply", [n for n in common if ref_pins[n]["use"] in ("POWER", "GROUND")])):
            shifted = [name for name in names if ref_pins[name]["shapes"] != new_pins[name]["shapes"]]
            first = (f": {shifted[0]} at {format_shapes(sorted(new_pins[shifted[0]]['shapes']))}, released at "
                     f"{format_shapes(sorted(ref_pins[shifted[0]]['shapes']))}") if shifted else ""
            result(names and not shifted, f"every {label} pin keeps its released shapes "
                   f"({len(shifted)} of {len(names)} differ{first})")

    # Pass-through bits at one height on both edges
    bits = sorted(int(name[6:-1]) for name in new_pins if name.startswith("wb_in["))
    uneven = [bit for bit in bits if f"wb_out[{bit}]" not in new_edges
              or new_edges[f"wb_in[{bit}]"][1] != new_edges[f"wb_out[{bit}]"][1]]
    result(bits and not uneven, f"{len(bits) - len(uneven)} of {len(bits)} wb_in bits at the height of their wb_out bit"
           f"{' (not: ' + ' '.join(str(bit) for bit in uneven[:8]) + ')' if uneven else ''}")
    print(f"{failures} failed", flush=True)
    return 1 if failures else 0


def attribute(pin, key):
    if key == "layers":
        return sorted({layer for layer, _ in pin["shapes"]})
    return pin[key]


def edges(pins, size):
    """Edge and position along it of every pin, from the middle of its shapes."""
    width, height = size
    placed = {}
    for name, pin in pins.items():
        if not pin["shapes"] or pin["use"] in ("POWER", "GROUND"):
            continue
        boxes = [box for _, box in pin["shapes"]]
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 5:
            raise LefError(f"pin {name} lies {gaps[edge]} um inside the outline")
        placed[name] = (edge, x if edge in ("north", "south") else y)
    return placed


def format_shapes(shapes):
    text = ", ".join(f"{layer} {' '.join(str(value) for value in box)}" for layer, box in shapes[:2]) or "none"
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


if __name__ == "__main__":
    sys.exit(main())
