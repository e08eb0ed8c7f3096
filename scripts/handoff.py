#!/usr/bin/env python3
"""Hand-off views: LEF, parasitics, manifest and layout read-back."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
DIGITS = 1000


class HandoffError(Exception):
    pass


def note(level, text):
    print(f"handoff {level}: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


# Flow settings

def flow_settings(config, names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise HandoffError(f"no layout flow in {flow_home}")
    command = ["make", "-s", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"can't read the flow settings of {config}: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise HandoffError(f"flow settings not printed: {' '.join(missing)}")
    return settings


def keepout_box(settings):
    words = settings.get("KEEPOUT_AREA", "").split()
    if not words:
        return None
    if len(words) != 4:
        raise HandoffError(f"KEEPOUT_AREA '{settings['KEEPOUT_AREA']}' is not four numbers")
    return tuple(round(float(word) * DIGITS) for word in words)


def supply_taps(settings):
    words = settings.get("SUPPLY_TAPS", "").split()
    if len(words) % 3:
        raise HandoffError(f"SUPPLY_TAPS '{settings['SUPPLY_TAPS']}' is not rail, edge, x triples")
    return [(words[index], words[index + 1], round(float(words[index + 2]) * DIGITS))
            for index in range(0, len(words), 3)]


# LEF text

def read_lef_text(path, level):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"LEF missing or empty: {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].strip() != "END LIBRARY":
        raise HandoffError(f"{path} does not end with END LIBRARY")
    if f"MACRO {level}" not in (line.strip() for line in lines):
        raise HandoffError(f"{path} holds no MACRO {level}")
    return lines


def lef_pins(lines):
    """Pin name to use, direction and {layer: [rects]} from a macro LEF."""
    pins = {}
    current = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            current = pins.setdefault(words[1], {"use": "SIGNAL", "direction": "", "shapes": {}})
        elif current is not None and words[0] == "END" and len(words) == 2:
            current = None
        elif current is not None and words[0] == "USE":
            current["use"] = words[1]
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
        elif current is not None and words[0] == "RECT":
            box = tuple(round(float(word) * DIGITS) for word in words[1:5])
            current["shapes"].setdefault(layer, []).append(box)
    return pins


def lef_size(lines):
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"] and len(words) == 4:
            return round(float(words[1]) * DIGITS), round(float(words[3]) * DIGITS)
    raise HandoffError("the LEF gives no SIZE")


def subtract(box, hole):
    """Pieces of box outside hole, as rectangles."""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    band = (max(y1, hy1), min(y2, hy2))
    if hx1 > x1:
        pieces.append((x1, band[0], hx1, band[1]))
    if hx2 < x2:
        pieces.append((hx2, band[0], x2, band[1]))
    return pieces


def microns(value):
    return f"{value / DIGITS:g}"


def write_lef(args):
    settings = flow_settings(args.config, ["KEEPOUT_AREA"])
    keepout = keepout_box(settings)
    lines = read_lef_text(args.source, args.level)
    if keepout is None:
        shutil.copyfile(args.source, args.output)
        note(args.level, f"LEF {args.output} copied from {args.source}, no keep-out")
        return 0

    # Open the keep-out on every obstruction layer below the top layer
    output = []
    in_obs = False
    layer = None
    opened = set()
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer != args.top_layer:
            box = tuple(round(float(word) * DIGITS) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            for piece in subtract(box, keepout):
                output.append(f"{indent}RECT  {' '.join(microns(value) for value in piece)} ;")
            opened.add(layer)
            continue
        output.append(line)
    if not opened:
        raise HandoffError(f"{args.source} has no obstruction below {args.top_layer} to open")
    header = f"# Keep-out {' '.join(microns(value) for value in keepout)} open below {args.top_layer}, by scripts/handoff.py"
    output.insert(1 if output[0].startswith("#") else 0, header)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    note(args.level, f"LEF {args.output}: keep-out opened on {', '.join(sorted(opened))}")
    return 0


# Parasitics of the sign-off run

def copy_spef(args):
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        raise HandoffError(f"{report_path} is missing; run the level's sign-off first")
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict", "")
    inputs = report.get("inputs", {})
    if not inputs:
        raise HandoffError(f"{report_path} lists no inputs")

    # Refuse parasitics of a run on other layouts or views
    stale = []
    checked = 0
    for path, digest in sorted(inputs.items()):
        if not path.startswith("build/") or "/signoff/" in path:
            continue
        if not os.path.isfile(path):
            stale.append(f"{path} (gone)")
        elif sha256(path) != digest:
            stale.append(path)
        checked += 1
    if args.gds not in inputs:
        raise HandoffError(f"{report_path} did not judge {args.gds}")
    if stale:
        raise HandoffError(f"the sign-off run in {args.signoff} judged other files than those in place: {', '.join(stale)}")
    note(args.level, f"sign-off run {args.signoff}: verdict {verdict}, {checked} layout and view inputs unchanged")

    for corner in CORNERS:
        source = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise HandoffError(f"{source} is missing or empty")
        target = os.path.join(args.output, f"{args.level}_{corner}.spef")
        shutil.copyfile(source, target)
        note(args.level, f"SPEF {target} from {source}")
    return 0


# Manifest

def git_commit():
    result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git describe failed: {result.stderr.strip()}")
    return result.stdout.strip()


def origin(level, name, signoff):
    corner = next((corner for corner in CORNERS if corner in name), "")
    mode = next((mode for mode in MODES if name.endswith(f"_{mode}.sdc")), "")
    if name.endswith(".gds"):
        return f"make final-{level}, the flow's GDS merge"
    if name.endswith(".lef"):
        return f"make views-{level}, keep-out opened by make handoff" if level == "bdm_bank" else f"make views-{level}"
    if name.endswith(".lib"):
        return f"make views-{level}, corner {corner} in a session of its own"
    if name.endswith("_pg.v"):
        return f"make handoff, from build/{level}/final/6_final.odb with supply pins"
    if name.endswith(".v"):
        return f"make handoff, from build/{level}/final/6_final.odb"
    if name.endswith(".spef"):
        return f"sign-off run {signoff['path']} ({signoff['verdict']}), extraction at {corner}"
    if name.endswith(".sdc"):
        return f"make handoff, constraints/{level}.sdc in mode {mode} on the routed netlist"
    raise HandoffError(f"no origin known for {name}")


def write_manifest(args):
    report_path = os.path.join(args.signoff, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    signoff = {"path": args.signoff, "verdict": f"SIGNOFF {report.get('verdict', '?')}"}
    commit = git_commit()
    rows = []
    missing = []
    for name in expected_files(args.level):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        rows.append((name, os.path.getsize(path), sha256(path), origin(args.level, name, signoff)))
    if missing:
        raise HandoffError(f"views missing in {args.folder}: {', '.join(missing)}")
    extra = sorted(set(os.listdir(args.folder)) - set(expected_files(args.level)) - {"MANIFEST.txt"})
    if extra:
        raise HandoffError(f"files in {args.folder} that no rule names: {', '.join(extra)}")

    path = os.path.join(args.folder, "MANIFEST.txt")
    width = max(len(row[0]) for row in rows)
    with open(path, "w") as handle:
        handle.write(f"# Hand-off views of {args.level}\n")
        handle.write(f"# commit {commit}, written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n")
        handle.write(f"# sign-off run {args.signoff}: {signoff['verdict']}, report.json sha256 {sha256(report_path)}\n")
        handle.write(f"# {'file':<{width - 2}}  {'bytes':>11}  {'sha256':<64}  made by\n")
        for name, size, digest, made_by in rows:
            handle.write(f"{name:<{width}}  {size:>11}  {digest}  {made_by}\n")
    note(args.level, f"manifest {path}: {len(rows)} files, commit {commit}")
    return 0


# Layout read-back in KLayout

def gds_layers(map_path):
    """LEF layer name to GDS (layer, datatype) for pin shapes and labels, and the outline layers."""
    pins = {}
    labels = {}
    outline = set()
    numbers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes[:-4]] = (layer, datatype)
            elif name in ("DIEAREA", "COMP") or purposes == "COMP":
                outline.add(layer)
            elif purposes == "PIN,LEFPIN":
                pins[name] = (layer, datatype)
            elif "NET" in purposes.split(","):
                numbers[name] = layer
    if not pins or not labels:
        raise HandoffError(f"{map_path} gives no pin or label layers")
    return pins, labels, outline, numbers


class Checks:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"handoff-check {self.level}: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def check_layout(args):
    import klayout.db as db

    checks = Checks(args.level)
    settings = flow_settings(args.config, ["KEEPOUT_AREA", "SUPPLY_TAPS"])
    keepout = keepout_box(settings)
    taps = supply_taps(settings)
    pin_layers, label_layers, outline_layers, layer_numbers = gds_layers(args.map)

    # Check that every view is there and matches the manifest
    manifest = os.path.join(args.folder, "MANIFEST.txt")
    if not os.path.isfile(manifest):
        raise HandoffError(f"{manifest} is missing")
    listed = {}
    with open(manifest) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            listed[words[0]] = (int(words[1]), words[2])
    for name in expected_files(args.level):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            checks.result(f"view {name}", False, "missing")
        elif name not in listed:
            checks.result(f"view {name}", False, "not in the manifest")
        elif listed[name] != (os.path.getsize(path), sha256(path)):
            checks.result(f"view {name}", False, "size or SHA-256 differs from the manifest")
    checks.result("views", checks.failures == 0, f"{len(expected_files(args.level))} files, as the manifest lists them")

    # Read the LEF
    lef_path = os.path.join(args.folder, f"{args.level}.lef")
    lef = db.Layout()
    try:
        lef.read(lef_path)
    except RuntimeError as error:
        raise HandoffError(f"KLayout can't read {lef_path}: {error}")
    lines = read_lef_text(lef_path, args.level)
    pins = lef_pins(lines)
    width, height = lef_size(lines)
    macro = lef.cell(args.level)
    if macro is None:
        raise HandoffError(f"KLayout finds no cell {args.level} in {lef_path}")
    labels_in_lef = set()
    for index in lef.layer_indexes():
        for shape in macro.shapes(index).each(db.Shapes.STexts):
            labels_in_lef.add(shape.text.string)
    checks.result("LEF read", set(pins) == labels_in_lef,
                  f"{len(pins)} pins, {width / DIGITS} x {height / DIGITS} um, KLayout reads {len(labels_in_lef)} pin labels")

    # Check the supply pins
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    on_layer = {name: pin["shapes"].get(args.supply_layer, []) for name, pin in supply.items()}
    checks.result("LEF supply pins", set(supply) == {"VDD", "VSS"} and all(on_layer.values()),
                  ", ".join(f"{name} {len(shapes)} on {args.supply_layer}" for name, shapes in sorted(on_layer.items())) or "none")
    if taps:
        found = []
        for rail, edge, x in taps:
            match = [box for box in on_layer.get(rail, [])
                     if box[0] == x and ((edge == "north" and box[3] == height) or (edge == "south" and box[1] == 0))]
            if len(match) != 1:
                checks.result(f"tap {rail} {edge} {microns(x)}", False, f"{len(match)} LEF ports there")
            else:
                found.append(match[0])
        extra = sum(len(shapes) for shapes in on_layer.values()) - len(found)
        checks.result("LEF supply taps", len(found) == len(taps) and extra == 0,
                      f"{len(found)} of {len(taps)} taps of SUPPLY_TAPS, {extra} other supply ports")

    # Check the keep-out in the LEF
    obstructions = {}
    for index in lef.layer_indexes():
        info = lef.get_info(index)
        if info.name.endswith(".OBS"):
            region = db.Region(macro.shapes(index))
            obstructions[info.name[:-4]] = region
    if keepout:
        box = db.Box(*keepout)
        inner = db.Region(box.enlarged(-1, -1))
        below = [name for name in obstructions if name != args.top_layer and not (obstructions[name] & inner).is_empty()]
        covered = args.top_layer in obstructions and (db.Region(box) - obstructions[args.top_layer]).is_empty()
        checks.result("LEF keep-out", not below and covered and len(obstructions) > 1,
                      f"open on {len(obstructions) - 1} layers below {args.top_layer}"
                      + (f", obstructed on {', '.join(below)}" if below else "")
                      + (f", {args.top_layer} obstructed over it" if covered else f", {args.top_layer} not obstructed over it"))

    # Read the GDS
    gds_path = os.path.join(args.folder, f"{args.level}.gds")
    gds = db.Layout()
    try:
        gds.read(gds_path)
    except RuntimeError as error:
        raise HandoffError(f"KLayout can't read {gds_path}: {error}")
    tops = gds.top_cells()
    names = [cell.name for cell in tops]
    checks.result("GDS top cell", names == [args.level], f"{', '.join(names) or 'none'}, {gds.cells()} cells")
    if names != [args.level]:
        raise HandoffError(f"{gds_path} has no single top cell {args.level}")
    top = tops[0]
    scale = round(gds.dbu * DIGITS * DIGITS) / DIGITS
    bbox = top.bbox()
    bounds = tuple(round(value * scale) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top))
    checks.result("GDS outline", bounds == (0, 0, width, height),
                  f"{' '.join(microns(value) for value in bounds)} um against the LEF's {microns(width)} x {microns(height)}")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in gds.each_cell() if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    checks.result("GDS cells", not empty, f"{len(empty)} empty cells" + (f": {', '.join(empty[:5])}" if empty else ""))

    # Check each LEF pin against the GDS labels and pin shapes
    texts = {}
    shapes = {}
    for layer_name, (layer, datatype) in label_layers.items():
        index = gds.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts.setdefault(shape.text.string, []).append((layer_name, round(shape.text.x * scale), round(shape.text.y * scale)))
    for layer_name, (layer, datatype) in pin_layers.items():
        index = gds.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            box = shape.bbox()
            shapes.setdefault(layer_name, set()).add(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
    unmatched = []
    missing_shapes = []
    for name, pin in sorted(pins.items()):
        inside = any(any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in pin["shapes"].get(layer_name, []))
                     for layer_name, x, y in texts.get(name, []))
        if not inside:
            unmatched.append(name)
        for layer_name, boxes in pin["shapes"].items():
            missing_shapes += [name for box in boxes if box not in shapes.get(layer_name, set())]
    stray = sorted(set(texts) - set(pins))
    checks.result("GDS pin labels", not unmatched and not stray,
                  f"{len(pins) - len(unmatched)} of {len(pins)} LEF pins labelled inside their LEF shape"
                  + (f", unmatched {', '.join(unmatched[:5])}" if unmatched else "")
                  + (f", labels without a LEF pin {', '.join(stray[:5])}" if stray else ""))
    checks.result("GDS pin shapes", not missing_shapes,
                  f"{sum(len(boxes) for pin in pins.values() for boxes in pin['shapes'].values())} LEF pin shapes, "
                  f"{len(missing_shapes)} without the same shape in the GDS"
                  + (f" ({', '.join(sorted(set(missing_shapes))[:5])})" if missing_shapes else ""))

    # Check that nothing below the top layer lies in the keep-out
    if keepout:
        top_number = layer_numbers.get(args.top_layer)
        if top_number is None:
            raise HandoffError(f"{args.map} has no layer {args.top_layer}")
        search = db.Box(*(round(value / scale) for value in keepout)).enlarged(-1, -1)
        found = {}
        for index in gds.layer_indexes():
            info = gds.get_info(index)
            if info.layer == top_number or info.layer in outline_layers:
                continue
            iterator = db.RecursiveShapeIterator(gds, top, index, search, True)
            count = 0
            depth = 0
            cells = set()
            while not iterator.at_end():
                if not iterator.shape().is_text():
                    count += 1
                    box = iterator.shape().bbox().transformed(iterator.trans()) & search
                    depth = max(depth, min(box.right - search.left, search.right - box.left,
                                           box.top - search.bottom, search.top - box.bottom) + 1)
                    cells.add(gds.cell(iterator.cell_index()).name)
                iterator.next()
            if count:
                found[f"{info.layer}/{info.datatype}"] = (count, depth * scale / DIGITS, sorted(cells))
        checks.result("GDS keep-out", not found,
                      f"{sum(item[0] for item in found.values())} shapes below {args.top_layer} inside it"
                      + "".join(f"; layer {layer}: {count} shapes of {', '.join(cells[:3])}, up to {depth:.2f} um deep"
                                for layer, (count, depth, cells) in sorted(found.items())))

    checks.result("layout views", checks.failures == 0, f"{checks.failures} failed")
    return 1 if checks.failures else 0


# Pins by edge

def pin_edges(args):
    lines = read_lef_text(args.lef, args.level)
    pins = lef_pins(lines)
    width, height = lef_size(lines)
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, boxes in pin["shapes"].items():
            for box in boxes:
                if box[0] == 0:
                    edge, along = "west", (box[1] + box[3]) / 2
                elif box[2] == width:
                    edge, along = "east", (box[1] + box[3]) / 2
                elif box[1] == 0:
                    edge, along = "south", (box[0] + box[2]) / 2
                elif box[3] == height:
                    edge, along = "north", (box[0] + box[2]) / 2
                else:
                    raise HandoffError(f"pin {name} on {layer} does not touch an edge")
                key = (re.sub(r"\[\d+\]$", "", name), edge, layer)
                entry = groups.setdefault(key, [0, along, along])
                entry[0] += 1
                entry[1] = min(entry[1], along)
                entry[2] = max(entry[2], along)
    print(f"{'pins':<16} {'edge':<6} {'layer':<7} {'count':>5}  from (um)    to (um)")
    for (name, edge, layer), (count, low, high) in sorted(groups.items(), key=lambda item: (item[0][1], item[1][1])):
        print(f"{name:<16} {edge:<6} {layer:<7} {count:>5}  {low / DIGITS:>9.2f}  {high / DIGITS:>9.2f}")
    return 0


# Supply taps and their currents

def tap_currents(args):
    lines = read_lef_text(args.lef, args.level)
    pins = lef_pins(lines)
    width, height = lef_size(lines)
    taps = []
    for rail in ("VDD", "VSS"):
        if rail not in pins:
            raise HandoffError(f"{args.lef} has no pin {rail}")
        for box in pins[rail]["shapes"].get(args.layer, []):
            edge = "north" if box[3] == height else "south" if box[1] == 0 else "inside"
            taps.append((rail, edge, box))
    if not taps:
        raise HandoffError(f"{args.lef} has no supply pin on {args.layer}")

    # Take each tap's current where it leaves the part that the solver holds at the supply. That
    # is the square of the tap's width at the die edge, and every node of a strap that reaches
    # into that square, so where the layout's strap does, the whole tap shape is taken. Where the
    # strap stays clear of the square, the tap between them is below the supply and current from
    # another tap can run along the strap through the tap's shape, so only the square is taken.
    import power_report
    _, _, wires = power_report.read_layout(args.layout, args.tech_lef)
    fed = []
    for rail, edge, box in taps:
        width = box[2] - box[0]
        square = (box[0], height - width, box[2], height) if edge == "north" else (box[0], 0, box[2], width)
        middle = (box[0] + box[2]) / 2
        reaches = any(rect[2] - rect[0] > rect[3] - rect[1] and rect[0] <= middle <= rect[2]
                      and rect[1] < square[3] and rect[3] > square[1]
                      for rect in wires.get((rail, args.layer), []))
        fed.append((rail, edge, box, box if reaches else square))
    runs = []
    for folder in args.runs:
        currents = {}
        for rail in ("VDD", "VSS"):
            path = os.path.join(folder, f"{rail}.current.csv")
            if not os.path.isfile(path):
                raise HandoffError(f"{path} is missing")
            with open(path) as handle:
                header = handle.readline().strip().split(",")
                if len(header) != 7 or header[-1] != "Current":
                    raise HandoffError(f"{path}: unexpected header {header}")
                for line in handle:
                    fields = line.strip().split(",")
                    if len(fields) != 7:
                        raise HandoffError(f"{path}: unparsed line '{line.strip()}'")
                    ends = [(fields[0], round(float(fields[1]) * DIGITS), round(float(fields[2]) * DIGITS)),
                            (fields[3], round(float(fields[4]) * DIGITS), round(float(fields[5]) * DIGITS))]
                    for tap_rail, tap_edge, tap_box, box in fed:
                        tap = (tap_rail, tap_edge, tap_box)
                        if tap_rail != rail:
                            continue
                        inside = [layer == args.layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                  for layer, x, y in ends]
                        if any(inside):
                            currents.setdefault(tap, 0.0)
                        if inside[0] != inside[1]:
                            currents[tap] += abs(float(fields[6]))
        missing = [tap for tap in taps if tap not in currents]
        if missing:
            raise HandoffError(f"{folder}: no current found in {len(missing)} taps, such as {missing[0][0]} {missing[0][1]} {microns(missing[0][2][0])}")
        # Check that both rails carry the same current, which fails where a feed splits at once
        totals = [sum(value for tap, value in currents.items() if tap[0] == rail) for rail in ("VDD", "VSS")]
        if abs(totals[0] - totals[1]) > 0.01 * max(totals):
            raise HandoffError(f"{folder}: the taps carry {totals[0] * 1e3:.2f} mA on VDD and {totals[1] * 1e3:.2f} mA on VSS, "
                               "so the tap currents of this run are not read right")
        runs.append((folder, currents))

    print(f"{'rail':<5} {'edge':<6} {'x (um)':>18} {'y (um)':>18}" + "".join(f" {os.path.basename(os.path.dirname(folder.rstrip('/'))) + '/' + os.path.basename(folder.rstrip('/')):>22}" for folder, _ in runs))
    for tap in sorted(taps, key=lambda tap: (tap[0], tap[1], tap[2][0])):
        rail, edge, box = tap
        row = f"{rail:<5} {edge:<6} {microns(box[0]) + ' to ' + microns(box[2]):>18} {microns(box[1]) + ' to ' + microns(box[3]):>18}"
        print(row + "".join(f" {currents[tap] * 1e3:>19.2f} mA" for _, currents in runs), flush=True)
    for rail in ("VDD", "VSS"):
        print(f"{rail:<5} {'all':<6} {'':>18} {'':>18}" + "".join(
            f" {sum(value for tap, value in currents.items() if tap[0] == rail) * 1e3:>19.2f} mA" for _, currents in runs))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="write the hand-off LEF from the level's view")
    lef.add_argument("level")
    lef.add_argument("source")
    lef.add_argument("config")
    lef.add_argument("output")
    lef.add_argument("--top-layer", default="TopMetal2")
    lef.set_defaults(run=write_lef)

    spef = commands.add_parser("spef", help="copy the sign-off run's parasitics")
    spef.add_argument("level")
    spef.add_argument("signoff")
    spef.add_argument("gds")
    spef.add_argument("output")
    spef.set_defaults(run=copy_spef)

    manifest = commands.add_parser("manifest", help="list the views with sizes, SHA-256 and origin")
    manifest.add_argument("level")
    manifest.add_argument("folder")
    manifest.add_argument("signoff")
    manifest.set_defaults(run=write_manifest)

    check = commands.add_parser("check", help="read the LEF and GDS back in KLayout")
    check.add_argument("level")
    check.add_argument("folder")
    check.add_argument("config")
    check.add_argument("map")
    check.add_argument("--supply-layer", required=True)
    check.add_argument("--top-layer", default="TopMetal2")
    check.add_argument("--allow-empty", default="")
    check.set_defaults(run=check_layout)

    edges = commands.add_parser("pins", help="list the signal pins of a LEF by edge and layer")
    edges.add_argument("level")
    edges.add_argument("lef")
    edges.set_defaults(run=pin_edges)

    taps = commands.add_parser("taps", help="list the supply taps of a LEF with their currents")
    taps.add_argument("level")
    taps.add_argument("lef")
    taps.add_argument("runs", nargs="+", help="folders with VDD.current.csv and VSS.current.csv")
    taps.add_argument("--layer", default="TopMetal2")
    taps.add_argument("--layout", required=True, help="the DEF of the runs, for the straps near each tap")
    taps.add_argument("--tech-lef", required=True)
    taps.set_defaults(run=tap_currents)

    args = parser.parse_args()
    try:
        return args.run(args)
    except HandoffError as error:
        print(f"handoff {args.level}: FAIL {error}", flush=True)
        return 1
    except Exception as error:
        print(f"handoff {args.level}: FAIL {type(error).__name__}: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
