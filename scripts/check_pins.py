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

    # Outline and pin names
    result(new_macro == ref_macro, f"macro {new_macro}, released as {ref_macro}")
    result(new_size == ref_size, f"SIZE {new_size[0]} BY {new_size[1]}, released {ref_size[0]} BY {ref_size[1]}")
    missing = sorted(set(ref_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(ref_pins))
    result(not missing, f"{len(ref_pins) - len(missing)} of {len(ref_pins)} released pins present"
           f"{' (missing: ' + ' '.join(missing[:8]) + ')' if missing else ''}")
    result(not extra, f"no pin beyond the release{' (extra: ' + ' '.join(extra[:8]) + ')' if extra else ''}")

    # Direction, use, layers and rectangles of each pin
    changed = {"direction": [], "use": [], "shapes": []}
    for name in sorted(set(ref_pins) & set(new_pins)):
        for key in changed:
            if ref_pins[name][key] != new_pins[name][key]:
                changed[key].append(name)
        if not new_pins[name]["shapes"]:
            changed["shapes"].append(name)
    for name in changed["shapes"][:8]:
        released = sorted(ref_pins[name]["shapes"] - new_pins[name]["shapes"])
        built = sorted(new_pins[name]["shapes"] - ref_pins[name]["shapes"])
        print(f"INFO  {name}: released only {format_shapes(released)}; built only {format_shapes(built)}", flush=True)
    common = len(set(ref_pins) & set(new_pins))
    result(not changed["direction"], f"every pin keeps its direction ({len(changed['direction'])} of {common} differ"
           f"{': ' + ' '.join(changed['direction'][:8]) if changed['direction'] else ''})")
    result(not changed["use"], f"every pin keeps its use ({len(changed['use'])} of {common} differ)")
    result(not changed["shapes"], f"every pin keeps its layers and rectangles exactly ({len(changed['shapes'])} of "
           f"{common} differ{': ' + ' '.join(changed['shapes'][:8]) if changed['shapes'] else ''})")
    print(f"{failures} failed", flush=True)
    return 1 if failures else 0


def format_shapes(shapes):
    text = ", ".join(f"{layer} {' '.join(str(value) for value in box)}" for layer, box in shapes[:2]) or "none"
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


if __name__ == "__main__":
    sys.exit(main())
