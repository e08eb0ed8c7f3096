#!/usr/bin/env python3
# Metal area at the partition edges

import argparse
import re
import sys

import klayout.db as db

# Shapes are gathered this far around each partition edge, and a polygon that reaches the
# window's border is longer than the window and far above any minimum area.
REACH_UM = 3.0
WINDOW_UM = 20.0


class CheckError(Exception):
    pass


def minimum_areas(path):
    """Return {layer: minimum area in um2} from the technology LEF."""
    areas = {}
    layer = None
    with open(path) as file:
        for line in file:
            words = re.sub(r"#.*", "", line).replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif layer is not None and words[0] == "AREA":
                areas[layer] = float(words[1])
            elif layer is not None and words[0] == "END" and words[1:2] == [layer]:
                layer = None
    if not areas:
        raise CheckError(f"{path}: no layer has a minimum area")
    return areas


def drawing_layers(path, names):
    """Return {layer: (GDS layer, datatype)} of the drawn metal from the layer map."""
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and words[0] in names and "NET" in words[1].split(","):
                found[words[0]] = (int(words[2]), int(words[3]))
    missing = sorted(set(names) - set(found))
    if missing:
        raise CheckError(f"{path}: no drawing layer for {', '.join(missing)}")
    return found


def partition_outlines(def_path, master, size):
    """Return each partition instance's outline in um from the top's DEF, orientation N only."""
    outlines = []
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                if match.group(4) != "N":
                    raise CheckError(f"partition {match.group(1)} in orientation {match.group(4)}; only N is handled")
                x, y = int(match.group(2)) / 1000, int(match.group(3)) / 1000
                outlines.append((match.group(1), db.DBox(x, y, x + size[0], y + size[1])))
    if not outlines:
        raise CheckError(f"{def_path}: no instance of {master}")
    return outlines


def partition_size(lef_path, master):
    with open(lef_path) as file:
        text = file.read()
    match = re.search(rf"MACRO\s+{re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise CheckError(f"{lef_path}: no size for {master}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Check the minimum metal area of every polygon at a partition's edge.")
    parser.add_argument("gds")
    parser.add_argument("top_def")
    parser.add_argument("partition_lef")
    parser.add_argument("partition_master")
    parser.add_argument("tech_lef")
    parser.add_argument("layer_map")
    args = parser.parse_args()
    label = "edge area"

    # Read the rules and the partitions' places
    areas = minimum_areas(args.tech_lef)
    layers = drawing_layers(args.layer_map, areas)
    size = partition_size(args.partition_lef, args.partition_master)
    outlines = partition_outlines(args.top_def, args.partition_master, size)
    print(f"{label}: minimum areas {', '.join(f'{name} {area:g}' for name, area in areas.items())} um2")
    print(f"{label}: partitions {', '.join(name for name, _ in outlines)}")

    # Read the layout
    print(f"{label}: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # Judge every polygon that lies within reach of an edge
    faults = []
    judged = 0
    for name, outline in outlines:
        ring = db.Region(outline.enlarged(REACH_UM, REACH_UM).to_itype(dbu)) - \
            db.Region(outline.enlarged(-REACH_UM, -REACH_UM).to_itype(dbu))
        windows = [db.DBox(outline.left - WINDOW_UM, outline.bottom - WINDOW_UM, outline.left + WINDOW_UM, outline.top + WINDOW_UM),
                   db.DBox(outline.right - WINDOW_UM, outline.bottom - WINDOW_UM, outline.right + WINDOW_UM, outline.top + WINDOW_UM),
                   db.DBox(outline.left - WINDOW_UM, outline.bottom - WINDOW_UM, outline.right + WINDOW_UM, outline.bottom + WINDOW_UM),
                   db.DBox(outline.left - WINDOW_UM, outline.top - WINDOW_UM, outline.right + WINDOW_UM, outline.top + WINDOW_UM)]
        for layer_name, (number, datatype) in layers.items():
            index = layout.find_layer(number, datatype)
            if index is None:
                raise CheckError(f"{args.gds}: no layer {number}/{datatype} for {layer_name}")
            for window in windows:
                box = window.to_itype(dbu)
                shapes = db.Region(top.begin_shapes_rec_overlapping(index, window)) & db.Region(box)
                shapes.merge()
                border = db.Region(box) - db.Region(box.enlarged(-1, -1))
                for polygon in shapes.interacting(ring).not_interacting(border).each():
                    judged += 1
                    area = polygon.area() * dbu * dbu
                    if area < areas[layer_name] - 1e-9:
                        faults.append((name, layer_name, area, areas[layer_name], str(polygon.bbox().to_dtype(dbu))))
    if judged == 0:
        raise CheckError("no polygon lies at a partition edge")

    for name, layer_name, area, limit, box in sorted(set(faults), key=lambda fault: fault[2]):
        print(f"{label}: FAIL {name} {layer_name} polygon of {area:.4f} um2 (at least {limit:g}) at {box}")
    if faults:
        print(f"EDGE AREA FAIL {len(set(faults))} polygons below their minimum area, of {judged} judged")
        return 1
    print(f"EDGE AREA PASS {judged} polygons within {REACH_UM:g} um of the partition edges, none below its minimum area")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, RuntimeError) as error:
        print(f"EDGE AREA FAIL: {error}")
        sys.exit(1)
