#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_compare.py
# Outline and pin shapes of two abstracts
# ----------------------------------------------------------------------
"""Compare the outline and the pins of two LEF abstracts of one macro.

usage: lef_compare.py REFERENCE.lef CANDIDATE.lef

The macro's class, origin, size and symmetry, and every pin's direction,
use and port shapes (layer and rectangle) must be equal. Antenna areas and
obstructions belong to the layout inside the outline and are not compared.
"""

import re
import sys


def fail(message):
    print(f"LEF COMPARE FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------

def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    macro = None
    outline = {}
    pins = {}
    pin = None
    in_port = False
    layer = None
    in_obs = False

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]

        if key == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
        elif key == "OBS":
            in_obs = True
        elif pin is None and key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
            outline[key] = " ".join(words[1:])
        elif key == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"attributes": {}, "shapes": set()}
        elif pin is not None and key == "PORT":
            in_port = True
            layer = None
        elif pin is not None and in_port and key == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and key == "RECT":
            if layer is None:
                fail(f"{path}:{number}: a rectangle of {pin} before any layer")
            coordinates = tuple(round(float(value), 4) for value in words[1:5])
            pins[pin]["shapes"].add((layer, coordinates))
        elif pin is not None and in_port and key == "END":
            in_port = False
        elif pin is not None and key == "END":
            if words[1:] != [pin]:
                fail(f"{path}:{number}: END {' '.join(words[1:])} inside pin {pin}")
            pin = None
        elif pin is not None and key in ("DIRECTION", "USE", "SHAPE"):
            pins[pin]["attributes"][key] = " ".join(words[1:])
        elif pin is not None and key.startswith("ANTENNA"):
            continue
        elif key == "END" and words[1:] == [macro]:
            break
        elif pin is not None:
            fail(f"{path}:{number}: unparsed line in pin {pin}: {line}")
        else:
            fail(f"{path}:{number}: unparsed line: {line}")

    if macro is None:
        fail(f"{path} holds no macro")
    if "SIZE" not in outline:
        fail(f"{path} gives no SIZE of {macro}")
    if not pins:
        fail(f"{path} gives no pin of {macro}")
    for name, entry in pins.items():
        if not entry["shapes"]:
            fail(f"{path}: pin {name} has no port shape")
    return macro, outline, pins


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        fail("usage: lef_compare.py REFERENCE.lef CANDIDATE.lef")
    reference_path, candidate_path = sys.argv[1:]
    reference = read_macro(reference_path)
    candidate = read_macro(candidate_path)

    differences = []
    if reference[0] != candidate[0]:
        differences.append(f"macro {reference[0]} against {candidate[0]}")
    for key in sorted(set(reference[1]) | set(candidate[1])):
        if reference[1].get(key) != candidate[1].get(key):
            differences.append(f"{key} {reference[1].get(key)} against {candidate[1].get(key)}")

    reference_pins = reference[2]
    candidate_pins = candidate[2]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"pin {name} added")
    shapes = 0
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        old = reference_pins[name]
        new = candidate_pins[name]
        if old["attributes"] != new["attributes"]:
            differences.append(f"pin {name}: {old['attributes']} against {new['attributes']}")
        if old["shapes"] != new["shapes"]:
            differences.append(f"pin {name}: shapes {sorted(old['shapes'])} against {sorted(new['shapes'])}")
        shapes += len(old["shapes"])

    for line in differences[:20]:
        print(f"LEF COMPARE DIFF {line}")
    if differences:
        fail(f"{len(differences)} differences between {reference_path} and {candidate_path}")
    print(f"LEF COMPARE PASS: {reference[0]}, SIZE {reference[1]['SIZE']}, "
          f"{len(reference_pins)} pins and {shapes} pin shapes equal")


if __name__ == "__main__":
    main()
