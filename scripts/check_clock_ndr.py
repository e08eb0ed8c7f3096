#!/usr/bin/env python3
"""Clock net routing rule check"""

import re
import sys

TAPER_LIMIT = 5.0


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


def read_lef_layers(path):
    layers = {}
    name = None
    kind = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                kind = None
                layers[name] = {}
            elif name and words[0] == "TYPE":
                kind = words[1]
                layers[name]["type"] = kind
            elif name and words[0] == "WIDTH" and "width" not in layers[name]:
                layers[name]["width"] = float(words[1])
            elif name and words[0] == "SPACING" and len(words) >= 2 and "spacing" not in layers[name]:
                layers[name]["spacing"] = number(words[1])
            elif name and words[0] == "WIDTH" and len(words) >= 3 and "spacing" not in layers[name]:
                # First row of a SPACINGTABLE: the spacing of the narrowest wires
                layers[name]["spacing"] = number(words[2])
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    for values in layers.values():
        if values.get("spacing") is None:
            values.pop("spacing", None)
    return {layer: values for layer, values in layers.items() if values.get("type") == "ROUTING"}


def read_def(path, nets):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for body in section.group(1).split(";"):
            words = body.split()
            if len(words) < 2 or words[0] != "-":
                continue
            rule = {}
            for match in re.finditer(r"\+\s*LAYER\s+(\S+)((?:\s+(?:WIDTH|SPACING|DIAGWIDTH|WIREEXT)\s+\d+)*)", body):
                values = dict(re.findall(r"(WIDTH|SPACING)\s+(\d+)", match.group(2)))
                rule[match.group(1)] = {key.lower(): int(value) / units for key, value in values.items()}
            rules[words[1]] = rule
    found = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    for body in section.group(1).split(";"):
        words = body.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if name not in nets:
            continue
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
        routed = re.search(r"\+\s*ROUTED\b(.*)", body, re.S)
        layers = set()
        tapers = []
        if routed:
            wiring = "ROUTED" + routed.group(1)
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wiring))
            for points in re.findall(r"TAPER\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", wiring):
                x1, y1 = int(points[0]), int(points[1])
                x2 = x1 if points[2] == "*" else int(points[2])
                y2 = y1 if points[3] == "*" else int(points[3])
                tapers.append((abs(x2 - x1) + abs(y2 - y1)) / units)
        found[name] = {"rule": rule.group(1) if rule else None, "layers": layers, "tapers": tapers}
    return rules, found


def main():
    if len(sys.argv) < 4:
        print("usage: check_clock_ndr.py ROUTED.def TECH.lef NET...")
        return 2
    def_path, lef_path, nets = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        layers = read_lef_layers(lef_path)
        rules, found = read_def(def_path, set(nets))
    except (OSError, ValueError, AttributeError) as error:
        print(f"clock rule: FAIL can't read the inputs: {error}")
        return 2
    print(f"clock rule: {len(rules)} rules in {def_path}")
    failed = False
    for net in nets:
        entry = found.get(net)
        if entry is None:
            print(f"clock rule: FAIL {net} is not in the DEF")
            failed = True
            continue
        if not entry["layers"]:
            print(f"clock rule: FAIL {net} has no routing")
            failed = True
            continue
        if entry["rule"] is None:
            print(f"clock rule: FAIL {net} has no non-default rule")
            failed = True
            continue
        rule = rules.get(entry["rule"])
        if rule is None:
            print(f"clock rule: FAIL {net} names rule {entry['rule']}, which the DEF does not define")
            failed = True
            continue
        # The router narrows a wire to the default width where it enters a pin, over up to 3.4 um
        # at a port on the die edge, so only longer narrow runs fail
        long_tapers = [length for length in entry["tapers"] if length > TAPER_LIMIT]
        if long_tapers:
            print(f"clock rule: FAIL {net} has {len(long_tapers)} wires at the default width longer than "
                  f"{TAPER_LIMIT} um, the longest {max(long_tapers):.2f} um")
            failed = True
        elif entry["tapers"]:
            print(f"clock rule: {net} narrows at {len(entry['tapers'])} pins, over {max(entry['tapers']):.2f} um at most")
        for layer in sorted(entry["layers"]):
            if layer not in layers:
                continue
            own = rule.get(layer, {})
            width = own.get("width", 0.0)
            spacing = own.get("spacing", 0.0)
            need_width = 2 * layers[layer]["width"]
            need_spacing = 2 * layers[layer].get("spacing", 0.0)
            good = width >= need_width - 1e-6 and spacing >= need_spacing - 1e-6
            failed |= not good
            print(f"clock rule: {'PASS' if good else 'FAIL'} {net} on {layer}: rule {entry['rule']} "
                  f"width {width:.3f} um (at least {need_width:.3f}), spacing {spacing:.3f} um (at least {need_spacing:.3f})")
    print("clock rule: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
