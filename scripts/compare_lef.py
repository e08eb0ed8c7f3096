#!/usr/bin/env python3
"""Compare the footprint of two LEF views of one macro.

Usage: compare_lef.py MACRO OLD.lef NEW.lef

The footprint is the macro's SIZE, CLASS, ORIGIN, each pin's DIRECTION, USE and port shapes
(layer and rectangle), and the obstructions. Antenna figures are left out, since they follow the
routing inside the macro, not what the chip sees. Prints PASS when both footprints are equal and
FAIL with the first differences otherwise; a missing file, a missing macro or an empty one fails.
"""
import sys


def fail(text):
    print(f"lef compare: FAIL {text}")
    sys.exit(1)


def footprint(path, macro):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    inside = False
    found = False
    head = {}
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            found = found or inside
            continue
        if not inside:
            continue
        if key == "END" and len(words) > 1 and words[1] == macro:
            inside = False
            continue
        if key in ("SIZE", "CLASS", "ORIGIN", "SYMMETRY") and pin is None and section is None:
            head[key] = " ".join(w for w in words[1:] if w != ";")
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
            section = None
        elif key == "OBS":
            section = "obs"
            layer = None
        elif key == "PORT":
            section = "port"
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            shape = (layer, key, tuple(w for w in words[1:] if w != ";"))
            if section == "obs":
                obstructions.append(shape)
            elif section == "port" and pin is not None:
                pins[pin]["shapes"].append(shape)
            else:
                fail(f"{path}:{number}: shape outside a port or obstruction")
        elif key in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            pins[pin][key] = words[1]
        elif key == "END":
            if len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
                section = None
            elif section == "port" or section == "obs":
                section = None
    if not found:
        fail(f"{path} holds no macro {macro}")
    if "SIZE" not in head or not pins:
        fail(f"{path}: macro {macro} has no size or no pin")
    for entry in pins.values():
        entry["shapes"].sort()
    obstructions.sort()
    return head, pins, obstructions


def main():
    if len(sys.argv) != 4:
        fail("usage: compare_lef.py MACRO OLD.lef NEW.lef")
    macro, old_path, new_path = sys.argv[1:]
    old = footprint(old_path, macro)
    new = footprint(new_path, macro)
    differences = []
    for key in sorted(set(old[0]) | set(new[0])):
        if old[0].get(key) != new[0].get(key):
            differences.append(f"{key}: {old[0].get(key)} against {new[0].get(key)}")
    for name in sorted(set(old[1]) | set(new[1])):
        if name not in new[1]:
            differences.append(f"pin {name} only in {old_path}")
        elif name not in old[1]:
            differences.append(f"pin {name} only in {new_path}")
        elif old[1][name] != new[1][name]:
            differences.append(f"pin {name} differs")
    if old[2] != new[2]:
        differences.append(f"obstructions differ ({len(old[2])} against {len(new[2])} shapes)")
    signal = sum(1 for entry in new[1].values() if entry.get("USE", "SIGNAL") == "SIGNAL")
    summary = (f"{macro} size {new[0]['SIZE']}, {len(new[1])} pins ({signal} signal), "
               f"{len(new[2])} obstruction shapes")
    if differences:
        for line in differences[:20]:
            print(f"lef compare: {line}")
        fail(f"{len(differences)} differences; new view: {summary}")
    print(f"lef compare: PASS {summary}, equal in size, pins and obstructions")


if __name__ == "__main__":
    main()
