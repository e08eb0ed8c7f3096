#!/usr/bin/env python3
"""Floorplan and scan checks on a placed DEF."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

UTILIZATION_RANGE = (51.5, 52.5)
CHANNEL_LIMIT_UM = 40.0
SIGNAL_TOP_LAYER = "TopMetal1"
SUPPLY_TOP_LAYER = {"bdm_channel": "TopMetal1", "bdm_bank": "TopMetal2"}
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antennanp)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INVERTER = re.compile(r"^sg13g2_inv")
SCAN_ENABLE_FANOUT = 8
ROUNDING_UM = 1e-6

# Interfaces and their sides, by level
PIN_SIDES = {
    "bdm_channel": [
        ("west", ["smp_*", "desc_*", "bist_*", "clk_core", "rst_core_n", "scan_*"]),
        ("east", ["llr_*", "sts_*"]),
    ],
    "bdm_bank": [
        ("west", ["smp_*", "clk_core", "rst_core_n"]),
        ("east", ["llr_*"]),
        ("south", ["ahb_*", "hclk", "hresetn", "scan_*", "test_mode"]),
    ],
}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


# Flow settings

def flow_settings(config, overrides):
    names = ["DESIGN_NAME", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "CORE_AREA", "MAX_ROUTING_LAYER",
             "KEEPOUT_AREA", "SCAN_CHAINS"]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise CheckError(f"no layout flow in {flow_home}")
    command = ["make", "-s", "-f", os.path.join(flow_home, "Makefile"), f"DESIGN_CONFIG={os.path.abspath(config)}"]
    command += overrides + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"cannot read the flow settings: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise CheckError(f"flow settings not printed: {' '.join(missing)}")
    return settings


# LEF

def read_lefs(paths):
    layers = []
    vias = {}
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF not found: {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            top_level = not lines[index][:1].isspace()
            if not top_level:
                pass
            elif words[:1] == ["LAYER"] and len(words) == 2 and not any(layer[0] == words[1] for layer in layers):
                name = words[1]
                kind = ""
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    index += 1
                layers.append((name, kind))
            elif words[:1] and words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                via_layers = []
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["LAYER"]:
                        via_layers.append(inner[1])
                    index += 1
                vias[name] = via_layers
            elif words[:1] == ["MACRO"]:
                name = words[1]
                master = {"size": None, "class": "", "pins": {}}
                pin = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["SIZE"]:
                        master["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["CLASS"] and pin is None:
                        master["class"] = inner[1]
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                    elif inner[:1] == ["DIRECTION"] and pin:
                        master["pins"][pin]["direction"] = inner[1]
                    elif inner[:1] == ["USE"] and pin:
                        master["pins"][pin]["use"] = inner[1]
                    elif inner[:1] == ["END"] and pin and inner[1:2] == [pin]:
                        pin = None
                    index += 1
                if master["size"] is None:
                    raise CheckError(f"{path}: macro {name} has no SIZE")
                masters[name] = master
            index += 1
    if not layers:
        raise CheckError("no layers in the technology LEF")
    return layers, vias, masters


# DEF

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS) \d+ ;(.*?)^END \1", text,
                             re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(section):
    return [item.split() for item in re.split(r"(?:^|\s);\s*", section) if item.strip().startswith("-")]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF not found: {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    if not (units and die and design):
        raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
    placed = {
        "design": design.group(1),
        "scale": scale,
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
        "wires": [],
        "blockages": [],
        "vias": {},
    }

    for words in statements(sections.get("VIAS", "")):
        layers = []
        if "+ LAYERS" in " ".join(words):
            position = words.index("LAYERS")
            layers = words[position + 1:position + 4]
        for position, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                layers.append(words[position + 1])
        placed["vias"][words[1]] = layers

    for words in statements(sections["COMPONENTS"]):
        name, master = words[1], words[2]
        component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                position = words.index(status)
                component.update(status=status, x=int(words[position + 2]) / scale,
                                 y=int(words[position + 3]) / scale, orient=words[position + 5])
        placed["components"][name] = component

    for words in statements(sections["PINS"]):
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1], "ports": [],
               "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""}
        text_words = words[2:]
        port = None
        position = 0
        while position < len(text_words):
            word = text_words[position]
            if word == "PORT" or (word == "LAYER" and port is None):
                port = {"shapes": [], "point": None, "orient": "N"}
                pin["ports"].append(port)
            if word == "LAYER":
                numbers = [int(value) / scale for value in text_words[position + 3:position + 10]
                           if re.fullmatch(r"-?\d+", value)]
                port["shapes"].append((text_words[position + 1], numbers[:4]))
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                if port is None:
                    port = {"shapes": [], "point": None, "orient": "N"}
                    pin["ports"].append(port)
                port["point"] = (int(text_words[position + 2]) / scale, int(text_words[position + 3]) / scale)
                port["orient"] = text_words[position + 5]
            position += 1
        placed["pins"][words[1]] = pin

    for kind in ("NETS", "SPECIALNETS"):
        for words in statements(sections.get(kind, "")):
            name = words[1]
            connections = []
            position = 2
            while position < len(words) and words[position] == "(":
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            if kind == "NETS":
                placed["nets"][name] = connections
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            placed["wires"] += route_shapes(words[position:], kind, name, use, scale)

    for words in statements(sections.get("BLOCKAGES", "")):
        if words[1] == "PLACEMENT":
            kind = "soft placement" if "SOFT" in words or "PARTIAL" in words else "placement"
        else:
            kind = words[2]
        for position, word in enumerate(words):
            if word == "RECT":
                numbers = [int(value) / scale for value in words[position + 1:position + 9]
                           if re.fullmatch(r"-?\d+", value)]
                placed["blockages"].append((kind, numbers[:4]))
    return placed


def route_shapes(words, kind, net, use, scale):
    """Rectangles and via points of ROUTED, FIXED and NEW paths, as (net, use, layer or via, rect)."""
    shapes = []
    layer = None
    width = 0.0
    last = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            layer = words[position + 1]
            position += 2
            width = 0.0
            if kind == "SPECIALNETS" and position < len(words) and re.fullmatch(r"\d+", words[position]):
                width = int(words[position]) / scale
                position += 1
            last = None
            continue
        if word == "RECT" and layer:
            numbers = [int(value) / scale for value in words[position + 1:position + 9]
                       if re.fullmatch(r"-?\d+", value)]
            shapes.append((net, use, layer, tuple(numbers[:4]), False))
            position += 1
            continue
        if word == "(" and layer:
            x = words[position + 1]
            y = words[position + 2]
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            # Widen across the path only, because special wires end at their points
            half = width / 2
            if last is None:
                shapes.append((net, use, layer, (x - half, y - half, x + half, y + half), False))
            elif y == last[1]:
                shapes.append((net, use, layer, (min(x, last[0]), y - half, max(x, last[0]), y + half), False))
            else:
                shapes.append((net, use, layer, (x - half, min(y, last[1]), x + half, max(y, last[1])), False))
            last = (x, y)
            position += 4 if position + 3 < len(words) and words[position + 3] == ")" else 3
            continue
        if layer and last is not None and re.fullmatch(r"[A-Za-z_][\w$\[\].]*", word) and word not in (
                "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKRING", "RING", "IOWIRE", "PADRING", "BLOCKWIRE",
                "FILLWIRE", "DRCFILL", "TAPER", "TAPERRULE", "STYLE", "MASK", "USE", "SPECIAL", "WEIGHT",
                "SOURCE", "ORIGINAL", "PATTERN", "NONDEFAULTRULE", "VIRTUAL", "DO", "BY", "STEP", "N", "S",
                "E", "W", "FN", "FS", "FE", "FW", "+"):
            shapes.append((net, use, word, (last[0], last[1], last[0], last[1]), True))
        position += 1
    return shapes


# Geometry functions

def overlaps(a, b):
    # Boxes that only touch do not overlap. The margin takes up the rounding of a DEF position plus a LEF size.
    return (a[0] < b[2] - ROUNDING_UM and b[0] < a[2] - ROUNDING_UM
            and a[1] < b[3] - ROUNDING_UM and b[1] < a[3] - ROUNDING_UM)


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["point"] is None:
            continue
        px, py = port["point"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2),
                       "FS": (x1, -y2, x2, -y1), "E": (-y2, x1, -y1, x2), "W": (y1, -x2, y2, -x1),
                       "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1)}[port["orient"]]
            boxes.append((layer, (px + corners[0], py + corners[1], px + corners[2], py + corners[3])))
    return boxes


def side_of(box, die, tolerance=0.5):
    x1, y1, x2, y2 = box
    if x1 <= die[0] + tolerance:
        return "west"
    if x2 >= die[2] - tolerance:
        return "east"
    if y1 <= die[1] + tolerance:
        return "south"
    if y2 >= die[3] - tolerance:
        return "north"
    return "inside"


# Checks

def check_layers(report, settings, placed, layer_order, vias):
    rank = {name: index for index, name in enumerate(layer_order)}
    report.result("routing layer setting", settings["MAX_ROUTING_LAYER"] == SIGNAL_TOP_LAYER,
                  f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, expected {SIGNAL_TOP_LAYER}")

    def top_layer_of(name):
        names = vias.get(name, placed["vias"].get(name, [name]))
        known = [layer for layer in names if layer in rank]
        if not known:
            raise CheckError(f"unknown layer or via {name}")
        return max(known, key=lambda layer: rank[layer])

    signal_top = None
    supply_top = None
    for net, use, layer, rect, is_via in placed["wires"]:
        top = top_layer_of(layer)
        if use in ("POWER", "GROUND"):
            if supply_top is None or rank[top] > rank[supply_top]:
                supply_top = top
        elif signal_top is None or rank[top] > rank[signal_top]:
            signal_top = top
    for name, pin in placed["pins"].items():
        for layer, box in pin_boxes(pin):
            if pin["use"] in ("POWER", "GROUND"):
                if supply_top is None or rank[layer] > rank[supply_top]:
                    supply_top = layer
            elif signal_top is None or rank[layer] > rank[signal_top]:
                signal_top = layer
    report.result("signal layers", signal_top is not None and rank[signal_top] <= rank[SIGNAL_TOP_LAYER],
                  f"highest signal wire or pin on {signal_top}, limit {SIGNAL_TOP_LAYER}")
    expected = SUPPLY_TOP_LAYER[placed["design"]]
    report.result("supply layers", supply_top == expected,
                  f"highest supply wire or pin on {supply_top}, expected {expected}")


def check_utilization(report, settings, placed, masters, routed):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    unplaced = []
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if component["status"] == "UNPLACED":
            unplaced.append(name)
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    report.result("placement", not unplaced, f"{len(unplaced)} unplaced instances"
                  + (f", such as {unplaced[0]}" if unplaced else ""))
    utilization = 100.0 * (cells + macros) / core_area
    if placed["design"] == "bdm_channel":
        # Hold a placed partition to the ceiling only, since the clock tree and repair add cells
        low, high = UTILIZATION_RANGE
        if not routed:
            low = 0.0
        report.result("utilization", low <= utilization <= high,
                      f"{utilization:.2f}% of the core ({cells:.0f} um2 cells, {macros:.0f} um2 SRAMs, "
                      f"{core_area:.0f} um2 core), target {low}% to {high}% "
                      + ("routed" if routed else "placed"))
    else:
        report.result("utilization", True, f"{utilization:.1f}% of the core with the partitions "
                      f"({cells:.0f} um2 cells, {macros:.0f} um2 macros), no limit at the top")


def instances_of(placed, pattern):
    return sorted((name, component) for name, component in placed["components"].items()
                  if fnmatch.fnmatch(component["master"], pattern))


def check_channel_macros(report, placed, masters, core):
    width = placed["die"][2]
    for pattern, end in (("RM_IHPSG13_1P_256x48_*", "west"), ("RM_IHPSG13_1P_256x16_*", "east")):
        found = instances_of(placed, pattern)
        if len(found) != 2:
            report.result(f"macros {pattern}", False, f"{len(found)} instances, expected 2")
            continue
        boxes = {name: component_box(component, masters) for name, component in found}
        north = [name for name, component in found
                 if component["orient"] == "N" and abs(boxes[name][3] - core[3]) < 3.78]
        south = [name for name, component in found
                 if component["orient"] == "FS" and abs(boxes[name][1] - core[1]) < 3.78]
        at_end = all((box[0] < width / 4) if end == "west" else (box[2] > 3 * width / 4)
                     for box in boxes.values())
        report.result(f"macros {pattern}", len(north) == 1 and len(south) == 1 and at_end,
                      ", ".join(f"{name} {component['orient']} at {boxes[name][0]:.2f} {boxes[name][1]:.2f}"
                                for name, component in found)
                      + f"; expected N against the north edge and FS against the south edge, {end} end")


def check_bank_macros(report, placed, masters, keepout):
    channels = instances_of(placed, "bdm_channel")
    boxes = [(name, component, component_box(component, masters)) for name, component in channels]
    by_height = sorted(boxes, key=lambda item: item[2][1])
    names = [name for name, _, _ in by_height]
    gaps = [round(upper[2][1] - lower[2][3], 2) for lower, upper in zip(by_height, by_height[1:])]
    passed = (names == ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]
              and all(component["orient"] == "N" for _, component, _ in boxes)
              and len({round(box[0], 3) for _, _, box in boxes}) == 1
              and all(0 < gap <= CHANNEL_LIMIT_UM for gap in gaps))
    report.result("partitions", passed, f"south to north {' '.join(names)}, orientations "
                  f"{' '.join(component['orient'] for _, component, _ in by_height)}, channels {gaps} um "
                  f"(at most {CHANNEL_LIMIT_UM})")
    queue = instances_of(placed, "RM_IHPSG13_1P_256x32_*")
    queue_boxes = [component_box(component, masters) for _, component in queue]
    passed = len(queue) == 2 and all(box[0] >= keepout[0] and box[3] <= keepout[1] for box in queue_boxes)
    report.result("LLR queue SRAMs", passed, ", ".join(
        f"{name} {component['orient']} at {box[0]:.2f} {box[1]:.2f}" for (name, component), box in
        zip(queue, queue_boxes)) + " in the east column below the keep-out")


def check_stack_channels(report, placed, masters):
    stack = sorted((component_box(component, masters) for _, component in instances_of(placed, "bdm_channel")),
                   key=lambda box: box[1])
    channels = [(lower[0], lower[3], lower[2], upper[1]) for lower, upper in zip(stack, stack[1:])]
    cells = [name for name, component in placed["components"].items()
             if component["x"] is not None and masters[component["master"]]["class"] != "BLOCK"
             and any(overlaps(component_box(component, masters), channel) for channel in channels)]
    report.result("channel cells", channels and not cells, f"{len(cells)} cells in the {len(channels)} channels "
                  "between partitions" + (f", such as {cells[0]}" if cells else ""))
    unblocked = [channel for channel in channels
                 if not any(kind == "placement" and box[0] <= channel[0] + 0.001 and box[1] <= channel[1] + 0.001
                            and box[2] >= channel[2] - 0.001 and box[3] >= channel[3] - 0.001
                            for kind, box in placed["blockages"])]
    report.result("channel blockages", channels and not unblocked,
                  f"{len(channels) - len(unblocked)} of {len(channels)} channels under a placement blockage")


def check_keepout(report, placed, masters, keepout, layers, vias):
    rank = {name: index for index, (name, kind) in enumerate(layers)}
    limit = rank["TopMetal2"]
    cells = [name for name, component in placed["components"].items()
             if component["x"] is not None and overlaps(component_box(component, masters), keepout)]
    report.result("keep-out cells", not cells, f"{len(cells)} instances in the keep-out"
                  + (f", such as {cells[0]}" if cells else ""))
    intruders = []
    for net, use, layer, rect, is_via in placed["wires"]:
        names = vias.get(layer, placed["vias"].get(layer, [layer]))
        low = [name for name in names if name in rank and rank[name] < limit]
        box = rect if not is_via else (rect[0] - 0.01, rect[1] - 0.01, rect[2] + 0.01, rect[3] + 0.01)
        if low and overlaps(box, keepout):
            intruders.append(f"{net} {layer}")
    for name, pin in placed["pins"].items():
        for layer, box in pin_boxes(pin):
            if rank[layer] < limit and overlaps(box, keepout):
                intruders.append(f"pin {name} {layer}")
    report.result("keep-out wires", not intruders, f"{len(intruders)} wires, vias or pins below TopMetal2"
                  + (f", such as {intruders[0]}" if intruders else ""))
    # Check the blockages only before routing. The final DEF keeps the placement blockages alone,
    # and a routed keep-out is judged by the cells and wires found in it above.
    if any(use not in ("POWER", "GROUND") for net, use, layer, rect, is_via in placed["wires"]):
        print("NOTE  keep-out blockages: not read from a routed DEF, whose keep-out cells and wires are checked above",
              flush=True)
        return
    covered = {kind for kind, box in placed["blockages"]
               if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    needed = ["placement"] + [name for name, kind in layers
                              if kind == "ROUTING" and rank[name] < limit and rank[name] >= rank["Metal1"]]
    missing = [name for name in needed if name not in covered]
    report.result("keep-out blockages", not missing, "placement and every routing layer below TopMetal2 blocked"
                  if not missing else f"not blocked: {' '.join(missing)}")


def check_pins(report, placed, keepout):
    die = placed["die"]
    sides = PIN_SIDES[placed["design"]]
    wrong = []
    unassigned = []
    for name, pin in sorted(placed["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(pin)
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(boxes[0][1], die)
        base = name.split("[")[0]
        expected = next((edge for edge, patterns in sides
                         if any(fnmatch.fnmatch(base, pattern) for pattern in patterns)), None)
        if expected is None:
            unassigned.append(name)
            continue
        box = boxes[0][1]
        if side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
        elif placed["design"] == "bdm_channel" and expected == "east" and box[1] > die[3] / 2:
            wrong.append(f"{name} at y {box[1]:.2f}, above the southern half")
        elif placed["design"] == "bdm_bank" and expected == "east" and box[3] > keepout[1]:
            wrong.append(f"{name} at y {box[1]:.2f}, beside the keep-out")
        elif placed["design"] == "bdm_bank" and base.startswith("ahb_") and box[0] < keepout[0]:
            wrong.append(f"{name} at x {box[0]:.2f}, west of the east column")
    report.result("pin sides", not wrong and not unassigned,
                  f"{sum(1 for pin in placed['pins'].values() if pin['use'] not in ('POWER', 'GROUND'))} signal pins, "
                  f"{len(wrong)} misplaced, {len(unassigned)} with no interface"
                  + (f", such as {(wrong + unassigned)[0]}" if wrong or unassigned else ""))


def check_supply_pins(report, placed):
    die = placed["die"]
    for rail in ("VDD", "VSS"):
        pin = placed["pins"].get(rail)
        boxes = pin_boxes(pin) if pin else []
        if placed["design"] == "bdm_channel":
            layers = {layer for layer, _ in boxes}
            report.result(f"supply pins {rail}", bool(boxes) and layers == {"TopMetal1"},
                          f"{len(boxes)} shapes on {' '.join(sorted(layers)) or 'no layer'}, expected TopMetal1")
            continue
        north = sorted(round(box[0], 2) for layer, box in boxes if layer == "TopMetal2" and box[3] >= die[3] - 0.01)
        south = sorted(round(box[0], 2) for layer, box in boxes if layer == "TopMetal2" and box[1] <= die[1] + 0.01)
        passed = len(north) == 3 and len(south) == 2 and len(boxes) == 5
        report.result(f"supply taps {rail}", passed,
                      f"north at x {north}, south at x {south}, {len(boxes)} shapes in all; expected 3 north and 2 south "
                      "on TopMetal2")


def check_scan(report, settings, placed, masters):
    chains = [entry.split(":") for entry in settings["SCAN_CHAINS"].split()]
    drivers = {}
    loads = {}
    pin_net = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                port = placed["pins"].get(pin)
                if port is None:
                    raise CheckError(f"net {net} names an unknown port {pin}")
                if port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = placed["components"].get(inst)
            if component is None:
                raise CheckError(f"net {net} names an unknown instance {inst}")
            direction = masters[component["master"]]["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def master_of(inst):
        return placed["components"][inst]["master"]

    def source_port(net, limit=64):
        """Port that drives a net through buffers, inverters and clock gates, and the inversion count."""
        inversions = 0
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None:
                return None, inversions
            inst, pin = driver
            if inst == "PIN":
                return pin, inversions
            pins = masters[master_of(inst)]["pins"]
            if "GCLK" in pins:
                net = pin_net.get((inst, "CLK"))
            elif PASS_THROUGH.match(master_of(inst)):
                inputs = [name for name, info in pins.items() if info["direction"] == "INPUT"]
                net = pin_net.get((inst, inputs[0]))
                inversions += 1 if INVERTER.match(master_of(inst)) else 0
            else:
                return None, inversions
        return None, inversions

    scan_flops = {name for name, component in placed["components"].items()
                  if "SCD" in masters[component["master"]]["pins"]}
    clock_gates = {name for name, component in placed["components"].items()
                   if "GCLK" in masters[component["master"]]["pins"]}
    enable_misses = []
    for name in sorted(scan_flops | clock_gates):
        port, inversions = source_port(pin_net.get((name, "SCE")))
        if port != "scan_en" or inversions % 2:
            enable_misses.append(name)
    report.result("scan enable", not enable_misses,
                  f"{len(scan_flops)} scan flops and {len(clock_gates)} clock gates, {len(enable_misses)} "
                  "with SCE not on scan_en or inverted" + (f", such as {enable_misses[0]}" if enable_misses else ""))

    # Walk the scan_en tree and find its largest net
    largest = 0
    pending = [pin_net.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        net_loads = loads.get(net, [])
        largest = max(largest, len(net_loads))
        for inst, pin in net_loads:
            if inst != "PIN" and PASS_THROUGH.match(master_of(inst)):
                outputs = [name for name, info in masters[master_of(inst)]["pins"].items()
                           if info["direction"] == "OUTPUT"]
                pending.append(pin_net.get((inst, outputs[0])))
    report.result("scan enable tree", largest <= SCAN_ENABLE_FANOUT,
                  f"largest net of the scan_en tree drives {largest} pins, limit {SCAN_ENABLE_FANOUT}")

    def scan_successors(net):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master_of(inst)):
                    outputs = [name for name, info in masters[master_of(inst)]["pins"].items()
                               if info["direction"] == "OUTPUT"]
                    pending.append(pin_net.get((inst, outputs[0])))
        return found

    stitched = set()
    for clock, index in chains:
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        ended = False
        problem = ""
        while net is not None and not problem:
            successors = scan_successors(net)
            next_flops = [inst for inst, pin in successors if pin == "SCD"]
            if len(next_flops) == 1:
                inst = next_flops[0]
                if inst in chain:
                    problem = f"loop at {inst}"
                chain.append(inst)
                net = pin_net.get((inst, "Q"))
            elif not next_flops and ("PIN", f"scan_out[{index}]") in successors:
                ended = True
                break
            else:
                problem = f"{len(next_flops)} scan inputs after {chain[-1] if chain else 'the port'}"
        clocks = {source_port(pin_net.get((inst, "CLK")))[0] for inst in chain}
        last = chain[-1] if chain else ""
        passed = ended and not problem and chain and clocks == {clock} and "stage1_q" not in last
        report.result(f"scan chain {index}", passed,
                      f"{len(chain)} flops on {' '.join(sorted(str(c) for c in clocks)) or 'no clock'}, "
                      + ("scan_in to scan_out connected" if ended else f"broken ({problem or 'no path'})")
                      + (f", ends on {last}" if last else ""))
        stitched.update(chain)
    loose = scan_flops - stitched
    report.result("scan chain count", not loose and len(chains) == len({index for _, index in chains}),
                  f"{len(chains)} chains hold {len(stitched)} of {len(scan_flops)} scan flops"
                  + (f", {sorted(loose)[0]} on none" if loose else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="*", metavar="LEVEL DEF CONFIG",
                        help="level name, placed DEF and flow config.mk, in place of the options")
    parser.add_argument("--config", help="flow config.mk of the level")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the routed level, held to the whole utilization range")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="make variable passed to the flow, such as CHANNEL_DIR")
    arguments = parser.parse_args()
    level = None
    if len(arguments.inputs) == 3:
        level, arguments.def_file, arguments.config = arguments.inputs
    elif arguments.inputs or not (arguments.config and arguments.def_file):
        parser.error("give LEVEL DEF CONFIG, or --def and --config")
    report = Report()
    try:
        settings = flow_settings(arguments.config, arguments.set)
        print(f"checking {arguments.def_file} against {arguments.config}", flush=True)
        lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
        layers, vias, masters = read_lefs(lefs)
        layer_order = [name for name, kind in layers]
        placed = read_def(arguments.def_file)
        if placed["design"] != settings["DESIGN_NAME"] or placed["design"] not in PIN_SIDES or level not in (
                None, placed["design"]):
            raise CheckError(f"DEF holds {placed['design']}, config is for {settings['DESIGN_NAME']}, level given {level}")
        print(f"read {len(placed['components'])} instances, {len(placed['pins'])} pins, "
              f"{len(placed['nets'])} nets, {len(placed['wires'])} wire shapes", flush=True)

        core = [float(value) for value in settings["CORE_AREA"].split()]
        check_utilization(report, settings, placed, masters, arguments.routed)
        if placed["design"] == "bdm_channel":
            check_channel_macros(report, placed, masters, core)
            keepout = None
        else:
            keepout = tuple(float(value) for value in settings["KEEPOUT_AREA"].split())
            if len(keepout) != 4:
                raise CheckError("KEEPOUT_AREA needs four numbers")
            check_bank_macros(report, placed, masters, keepout)
            check_stack_channels(report, placed, masters)
            check_keepout(report, placed, masters, keepout, layers, vias)
        check_pins(report, placed, keepout)
        check_supply_pins(report, placed)
        check_layers(report, settings, placed, layer_order, vias)
        check_scan(report, settings, placed, masters)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot check: {type(error).__name__}: {error}", flush=True)
        return 2
    print(f"{report.failures} checks failed" if report.failures else "all floorplan checks passed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
