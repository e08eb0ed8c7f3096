#!/usr/bin/env python3
# Supply electromigration check

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

# Share of the LEF DC limit allowed at the workload's power: 70%, derated by 0.6 for lifetime
ALLOWED_USE = 0.7 * 0.6
TILE = 20000

# The solver may put a via's nodes on the nearest node of each layer, up to a few microns from
# the via's own shapes (3.6 um under the 16 um straps), so a via is sought that far around its nodes.
VIA_MARGIN = 5000
WORST_SHOWN = 10


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def lef_statements(path):
    with open(path) as file:
        text = re.sub(r"#.*", "", file.read())
    return text.split("\n")


def read_tech_lef(path):
    """Return the layers in order as (name, type, limit in mA) and the LEF's own vias."""
    layers = []
    vias = {}
    current = None
    via = None
    for line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and current is None and via is None and len(words) == 2:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None:
            if words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                    fail(f"{path}: unparsed current limit of {current['name']}: {line.strip()}")
                current["limit"] = float(words[2])
            elif words[0] == "END" and words[1:2] == [current["name"]]:
                if current["type"] in ("ROUTING", "CUT"):
                    layers.append(current)
                current = None
        elif words[0] == "VIA" and via is None:
            via = {"name": words[1], "layer": None, "rects": defaultdict(list)}
        elif via is not None:
            if words[0] == "LAYER":
                via["layer"] = words[1]
            elif words[0] == "RECT":
                numbers = [round(float(value) * 1000) for value in words[1:5]]
                via["rects"][via["layer"]].append(numbers)
            elif words[0] == "END" and words[1:2] == [via["name"]]:
                vias[via["name"]] = via["rects"]
                via = None
    return layers, vias


def read_macro_lef(path, macros):
    """Add each macro's size and pin rectangles, in database units."""
    macro = None
    pin = None
    layer = None
    for line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "origin": (0, 0), "pins": defaultdict(list)}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "ORIGIN" and pin is None:
            macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            dx, dy = macro["origin"]
            macro["pins"][pin].append((layer, (x1 + dx, y1 + dy, x2 + dx, y2 + dy)))
        elif words[0] == "POLYGON" and pin is not None:
            fail(f"{path}: polygon in pin {pin} is not handled")
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None


def place_rect(rect, origin, orientation, size):
    """Place a macro-relative rectangle at a DEF location."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orientation} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def shift_rect(rect, origin, orientation):
    """Place a pin-relative rectangle around the pin's location."""
    x1, y1, x2, y2 = rect
    signs = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
    if orientation not in signs:
        fail(f"pin orientation {orientation} is not handled")
    sx, sy = signs[orientation]
    xs = sorted((origin[0] + sx * x1, origin[0] + sx * x2))
    ys = sorted((origin[1] + sy * y1, origin[1] + sy * y2))
    return (xs[0], ys[0], xs[1], ys[1])


def def_sections(path):
    """Split the DEF into its sections, each a list of statements ending in ';'."""
    sections = defaultdict(list)
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "UNITS" and words[3] != "1000":
                    fail(f"{path}: units of {words[3]} a micron, expected 1000")
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if words[-1] == ";":
                sections[section].append(statement)
                statement = []
    return sections


def def_vias(statements, lef_vias, layer_order):
    """Return each via's cut layer, layers below and above, cut count and metal box."""
    vias = {}
    for words in statements:
        name = words[1]
        fields = " ".join(words[2:]).split("+")
        values = {}
        rects = defaultdict(list)
        for field in fields:
            parts = field.split()
            if not parts or parts == [";"]:
                continue
            if parts[0] == "RECT":
                numbers = [int(value) for value in parts[1:] if value.lstrip("-").isdigit()]
                rects[parts[1]].append(numbers)
            else:
                values[parts[0]] = [part for part in parts[1:] if part != ";"]
        if "VIARULE" in values:
            bottom, cut, top = values["LAYERS"]
            # A via rule without ROWCOL has a single cut
            rows, cols = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            cut_width, cut_height = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            enclosure = [int(value) for value in values["ENCLOSURE"]]
            if "ORIGIN" in values or "OFFSET" in values or "PATTERN" in values:
                fail(f"via {name}: ORIGIN, OFFSET and PATTERN are not handled")
            array_x = cols * cut_width + (cols - 1) * space_x
            array_y = rows * cut_height + (rows - 1) * space_y
            metal = {}
            for layer, (enclosure_x, enclosure_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                half_x = array_x // 2 + enclosure_x
                half_y = array_y // 2 + enclosure_y
                metal[layer] = (-half_x, -half_y, half_x, half_y)
            vias[name] = {"cut": cut, "pair": (bottom, top), "cuts": rows * cols,
                          "box": union_box(metal.values()), "metal": metal}
        elif rects:
            vias[name] = via_from_rects(name, rects, layer_order)
        else:
            fail(f"via {name}: unparsed definition")
    for name, rects in lef_vias.items():
        if name not in vias:
            vias[name] = via_from_rects(name, rects, layer_order)
    return vias


def via_from_rects(name, rects, layer_order):
    cuts = [layer for layer in rects if layer_order.get(layer, ("", 0))[0] == "CUT"]
    metals = sorted((layer for layer in rects if layer not in cuts), key=lambda layer: layer_order[layer][1])
    if len(cuts) != 1 or len(metals) != 2:
        fail(f"via {name}: expected one cut layer and two metals, found {sorted(rects)}")
    metal = {layer: union_box(rects[layer]) for layer in metals}
    return {"cut": cuts[0], "pair": tuple(metals), "cuts": len(rects[cuts[0]]), "box": union_box(metal.values()),
            "metal": metal}


def union_box(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def special_wiring(statements, nets, vias):
    """Return the wire rectangles and placed vias of the supply nets, and each net's pin names."""
    wires = defaultdict(list)
    placed = defaultdict(list)
    pin_names = {}
    for words in statements:
        net = words[1]
        if net not in nets:
            continue
        text = " ".join(words[2:])
        header = text.split("+")[0]
        pin_names[net] = {pin for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
                          if instance != "PIN"}
        parts = re.split(r"(\+ ROUTED|\+ FIXED|\+ COVER|\+ RECT|\+ POLYGON|\bNEW\b)", text)
        kind = None
        for part in parts[1:]:
            if part in ("+ ROUTED", "+ FIXED", "+ COVER", "+ RECT", "+ POLYGON", "NEW"):
                kind = part
                continue
            chunk = re.split(r"\+ (USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|PROPERTY)\b", part)[0]
            tokens = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", " ", chunk).replace(";", " ").split()
            if kind == "+ POLYGON" or len(tokens) < 2:
                fail(f"special net {net}: unparsed wiring '{kind} {chunk.strip()}'")
            if kind == "+ RECT":
                numbers = [int(value) for value in tokens[1:] if value.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    fail(f"special net {net}: unparsed rectangle '{chunk.strip()}'")
                wires[(net, tokens[0])].append(tuple(numbers))
                continue
            layer, width = tokens[0], int(tokens[1])
            points = []
            index = 2
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    extension = tokens[index + 3] if tokens[index + 3] != ")" else None
                    if extension is not None:
                        fail(f"special net {net}: point extensions are not handled")
                    last = points[-1] if points else (None, None)
                    points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
                    index += 4
                elif tokens[index] in vias:
                    via = vias[tokens[index]]
                    x, y = points[-1]
                    box = via["box"]
                    metal = {layer: (x + b[0], y + b[1], x + b[2], y + b[3]) for layer, b in via["metal"].items()}
                    placed[(net, via["pair"])].append(
                        (x, y, via["cuts"], via["cut"], (x + box[0], y + box[1], x + box[2], y + box[3]), metal))
                    index += 1
                else:
                    fail(f"special net {net}: unparsed token '{tokens[index]}' in '{chunk.strip()}'")
            half = width // 2
            for start, end in zip(points, points[1:]):
                if start[0] != end[0] and start[1] != end[1]:
                    fail(f"special net {net}: diagonal wire {start} {end}")
                wires[(net, layer)].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                            max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    return wires, placed, pin_names


def tile_index(items, box_of):
    index = defaultdict(list)
    for item in items:
        x1, y1, x2, y2 = box_of(item)
        for tx in range(x1 // TILE, x2 // TILE + 1):
            for ty in range(y1 // TILE, y2 // TILE + 1):
                index[(tx, ty)].append(item)
    return index


def inside(box, x, y, margin=1):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def wire_width(index, x0, y0, x1, y1):
    """Return the width in um that carries a segment, or None where no shape holds it.

    A straight segment inside one shape takes that shape's width across it. A segment between
    two shapes (a cell's pin stub and its rail, drawn as a diagonal by the solver) takes the
    narrower of the widest shapes at its two ends."""
    candidates = index.get(((x0 + x1) // 2 // TILE, (y0 + y1) // 2 // TILE), [])
    widths = []
    # A segment that crosses a shape, as where a tap meets a strap, takes the shape's narrow side
    for box in candidates:
        if inside(box, x0, y0) and inside(box, x1, y1):
            if x0 == x1 and y0 == y1:
                widths.append(narrow_side(box))
            elif y0 == y1:
                widths.append(min(box[3] - box[1], narrow_side(box)))
            elif x0 == x1:
                widths.append(min(box[2] - box[0], narrow_side(box)))
    if widths:
        return max(widths) / 1000
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        sides = [narrow_side(box) for box in index.get((x // TILE, y // TILE), []) if inside(box, x, y)]
        if not sides:
            return None
        ends.append(max(sides))
    return min(ends) / 1000


def touching_groups(rects):
    groups = []
    for rect in rects:
        joined = [group for group in groups if any(
            rect[0] <= other[2] and other[0] <= rect[2] and rect[1] <= other[3] and other[1] <= rect[3]
            for other in group)]
        merged = [rect]
        for group in joined:
            merged += group
            groups.remove(group)
        groups.append(merged)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Check supply currents against the LEF's DC limits.")
    parser.add_argument("level")
    parser.add_argument("ir_dir", help="the sign-off run's ir folder, with NET.current.csv")
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("cell_lefs", nargs="+", help="standard cell and macro LEFs")
    parser.add_argument("--pin-layer", required=True, help="layer of the supply pins to report")
    parser.add_argument("--json", help="also write each layer's worst segment and each pin's current to this file")
    args = parser.parse_args()
    label = f"em {args.level}"

    # Read the technology and the macros
    print(f"{label}: reading {args.tech_lef}")
    layers, lef_vias = read_tech_lef(args.tech_lef)
    layer_order = {layer["name"]: (layer["type"], position) for position, layer in enumerate(layers)}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    macros = {}
    for path in args.cell_lefs:
        read_macro_lef(path, macros)

    # Read the layout's supply wiring
    print(f"{label}: reading {args.def_file}")
    sections = def_sections(args.def_file)
    vias = def_vias(sections["VIAS"], lef_vias, layer_order)
    supply_nets = []
    for words in sections["SPECIALNETS"]:
        use = words[words.index("USE") + 1] if "USE" in words else ""
        if use in ("POWER", "GROUND"):
            supply_nets.append(words[1])
    if not supply_nets:
        fail(f"{args.def_file}: no supply nets")
    wires, placed, pin_names = special_wiring(sections["SPECIALNETS"], supply_nets, vias)

    # Add the supply pins of the cells and macros as wires
    # The solver models each cell's own pin shapes, so the rails' stubs into the cells are
    # segments of the grid as well.
    instance_count = 0
    for words in sections["COMPONENTS"]:
        master = words[2]
        if master not in macros or "(" not in words:
            continue
        position = words.index("(")
        origin = (int(words[position + 1]), int(words[position + 2]))
        orientation = words[position + 4]
        macro = macros[master]
        for pin, shapes in macro["pins"].items():
            for net, names in pin_names.items():
                if pin in names:
                    for layer, rect in shapes:
                        wires[(net, layer)].append(place_rect(rect, origin, orientation, macro["size"]))
        instance_count += 1
    print(f"{label}: {sum(len(w) for w in wires.values())} supply shapes, "
          f"{sum(len(v) for v in placed.values())} supply vias, {instance_count} instances")

    # Read the supply pins
    pins = []
    for words in sections["PINS"]:
        text = " ".join(words)
        net = re.search(r"\+ NET (\S+)", text)
        if not net or net.group(1) not in supply_nets:
            continue
        for number, port in enumerate(re.split(r"\+ PORT", text)[1:] or [text]):
            location = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not location:
                fail(f"supply pin {words[1]}: no location")
            origin = (int(location.group(1)), int(location.group(2)))
            rects = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rects.append((layer, shift_rect((int(x1), int(y1), int(x2), int(y2)), origin, location.group(3))))
            pins.append({"net": net.group(1), "name": f"{words[1]} port {number}", "rects": rects})

    # Add each via's metal to the wires of its two layers
    # The solver joins the cuts of a wide via array by segments on the array's own metal, as in
    # the via stacks under the west column's 16 um straps.
    for (net, pair), items in placed.items():
        for item in items:
            for layer in pair:
                wires[(net, layer)].append(item[5][layer])

    # Index the wires and vias
    wire_index = {key: tile_index(boxes, lambda box: box) for key, boxes in wires.items()}
    via_index = {key: tile_index(items, lambda item: item[4]) for key, items in placed.items()}

    # Judge every segment of every supply net
    results = []
    via_current = {}
    unmatched = []
    node_current = defaultdict(list)
    for net in supply_nets:
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        count = 0
        with open(path) as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header is None or len(header) != 7 or header[-1] != "Current":
                fail(f"{path}: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    fail(f"{path}: unparsed line {row}")
                layer0, layer1 = row[0], row[3]
                try:
                    x0, y0 = round(float(row[1]) * 1000), round(float(row[2]) * 1000)
                    x1, y1 = round(float(row[4]) * 1000), round(float(row[5]) * 1000)
                    amperes = abs(float(row[6]))
                except ValueError:
                    fail(f"{path}: unparsed line {row}")
                if layer0 not in layer_order or layer1 not in layer_order:
                    fail(f"{path}: unknown layer in {row}")
                count += 1
                segment = (net, layer0, x0, y0, layer1, x1, y1)
                node_current[(net, layer0, x0, y0)].append((segment, amperes))
                node_current[(net, layer1, x1, y1)].append((segment, amperes))
                if layer0 == layer1:
                    width = wire_width(wire_index.get((net, layer0), {}), x0, y0, x1, y1)
                    if width is None:
                        unmatched.append(row)
                        continue
                    limit_ma = limits[layer0] * width
                    what = f"{layer0} {width:g} um"
                else:
                    pair = tuple(sorted((layer0, layer1), key=lambda layer: layer_order[layer][1]))
                    best = None
                    for x, y in ((x0, y0), (x1, y1)):
                        for item in via_index.get((net, pair), {}).get((x // TILE, y // TILE), []):
                            if inside(item[4], x, y, VIA_MARGIN):
                                distance = abs(item[0] - x) + abs(item[1] - y)
                                if best is None or distance < best[0]:
                                    best = (distance, item)
                    if best is None:
                        unmatched.append(row)
                        continue
                    # Add up the solver's rows of one via, which share its cuts
                    key = (net, pair, best[1][0], best[1][1])
                    if key not in via_current:
                        via_current[key] = [0.0, best[1], row]
                    via_current[key][0] += amperes
                    continue
                if not limit_ma:
                    fail(f"layer {layer0} has no current limit in {args.tech_lef}")
                results.append((amperes * 1000 / limit_ma, layer0, what, amperes, row))
        print(f"{label}: {net} has {count} segments")
        if count == 0:
            fail(f"{path} holds no segments")

    # Take a cut layer's limit per cut
    for (net, pair, x, y), (amperes, item, row) in via_current.items():
        cuts, cut_layer = item[2], item[3]
        limit_ma = limits[cut_layer] * cuts
        if not limit_ma:
            fail(f"layer {cut_layer} has no current limit in {args.tech_lef}")
        results.append((amperes * 1000 / limit_ma, cut_layer, f"{cut_layer} {cuts} cuts", amperes, row))

    if unmatched:
        for row in unmatched[:WORST_SHOWN]:
            print(f"{label}: no wire or via for segment {','.join(row)}")
        fail(f"{len(unmatched)} segments have no wire or via in the layout")

    # Report the worst segments and each layer's worst
    results.sort(key=lambda result: result[0], reverse=True)
    print(f"{label}: worst segments, in percent of the LEF limit (allowed {ALLOWED_USE * 100:.0f}%)")
    for use, layer, what, amperes, row in results[:WORST_SHOWN]:
        print(f"  {use * 100:7.2f}%  {amperes * 1000:9.4f} mA  {what:22s}  "
              f"{row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
    worst_by_layer = {}
    for use, layer, what, amperes, row in results:
        if layer not in worst_by_layer:
            worst_by_layer[layer] = (use, amperes, what, row)
    print(f"{label}: worst use by layer")
    for layer in sorted(worst_by_layer, key=lambda layer: layer_order[layer][1]):
        use, amperes, what, row = worst_by_layer[layer]
        print(f"  {layer:10s} {use * 100:7.2f}%  {amperes * 1000:9.4f} mA  {what}")

    # Report the current at each supply pin
    # A pin's current is the sum over the segments that leave its nodes. Touching rectangles of
    # one port form one pin, so a strap with its end stubs counts once.
    print(f"{label}: current at each {args.pin_layer} supply pin")
    pin_layer_nodes = [key for key in node_current if key[1] == args.pin_layer]
    shapes = []
    for pin in pins:
        rects = [rect for layer, rect in pin["rects"] if layer == args.pin_layer]
        for group in touching_groups(rects):
            x = sum(rect[0] + rect[2] for rect in group) / 2000 / len(group)
            y = sum(rect[1] + rect[3] for rect in group) / 2000 / len(group)
            shapes.append((pin["net"], x, y, group))
    if not shapes:
        fail(f"no supply pin on {args.pin_layer}")
    pin_currents = []
    for net, x, y, group in sorted(shapes):
        nodes = {key for key in pin_layer_nodes
                 if key[0] == net and any(inside(rect, key[2], key[3], 0) for rect in group)}
        amperes = 0.0
        counted = set()
        for node in nodes:
            for segment, current in node_current[node]:
                ends = {(segment[0],) + segment[1:4], (segment[0],) + segment[4:7]}
                if segment not in counted and not ends <= nodes:
                    amperes += current
                    counted.add(segment)
        print(f"  {net:4s} x {x:8.2f} y {y:8.2f}  {amperes * 1000:9.3f} mA")
        pin_currents.append({"net": net, "x": x, "y": y, "ma": amperes * 1000,
                             "boxes": [[value / 1000 for value in rect] for rect in group]})

    worst = results[0][0]
    if args.json:
        worst_rows = {layer: {"use": use, "ma": amperes * 1000, "what": what,
                              "from": [row[0], float(row[1]), float(row[2])],
                              "to": [row[3], float(row[4]), float(row[5])]}
                      for layer, (use, amperes, what, row) in worst_by_layer.items()}
        with open(args.json, "w") as file:
            json.dump({"level": args.level, "allowed_use": ALLOWED_USE, "segments": len(results),
                       "layers": [layer["name"] for layer in layers], "worst_by_layer": worst_rows,
                       "pin_layer": args.pin_layer, "pins": pin_currents,
                       "verdict": "pass" if worst <= ALLOWED_USE else "fail"}, file, indent=1)
    if worst > ALLOWED_USE:
        over = sum(1 for result in results if result[0] > ALLOWED_USE)
        print(f"EM FAIL {args.level}: {over} segments above {ALLOWED_USE * 100:.0f}% of the LEF limit, worst {worst * 100:.2f}%")
        return 1
    print(f"EM PASS {args.level}: worst {worst * 100:.2f}% of the LEF limit in {len(results)} segments (allowed {ALLOWED_USE * 100:.0f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"EM FAIL: {error}")
        sys.exit(1)
