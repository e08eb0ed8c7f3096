#!/usr/bin/env python3
# Voltage map of one supply rail

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

import numpy

# Key colours of the viridis scale, from no drop to the worst
SCALE = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
EMPTY = (225, 225, 225)
MARGIN = 12
TITLE = 34
BAR = 24
LABELS = 90


class MapError(Exception):
    pass


def colours(values):
    """Map values from 0 to 1 onto the scale."""
    position = numpy.clip(values, 0, 1) * (len(SCALE) - 1)
    low = numpy.minimum(position.astype(int), len(SCALE) - 2)
    part = (position - low)[..., None]
    return (SCALE[low] * (1 - part) + SCALE[low + 1] * part).round().astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description="Draw a rail's drop at every supply pin as a map.")
    parser.add_argument("voltage_csv")
    parser.add_argument("layout", help="the DEF that the run solved, for the die and the feed pins")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="the rail's ideal voltage")
    parser.add_argument("--supply", type=float, required=True, help="the supply voltage, for the drop in percent")
    parser.add_argument("--um-per-pixel", type=float, default=10.0)
    parser.add_argument("--zoom", type=int, default=3, help="pixels drawn for each pixel of the map")
    parser.add_argument("--outline", default=r"(u_ch\d+)/", help="instance prefix whose pins are outlined, as a regular expression")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    label = f"voltage map {args.net}"

    # Read the die and the rail's feed pins
    die = None
    pins = []
    with open(args.layout) as file:
        in_pins = False
        net = None
        box = None
        for line in file:
            if line.startswith("DIEAREA"):
                die = [int(value) / 1000 for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.search(r"\+ NET (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    box = [int(value) / 1000 for value in match.groups()]
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", line)
                if match and box and net == args.net:
                    x, y = int(match.group(1)) / 1000, int(match.group(2)) / 1000
                    pins.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    if die is None:
        raise MapError(f"{args.layout}: no DIEAREA")
    if not pins:
        raise MapError(f"{args.layout}: no pin of {args.net}")

    # Read the drop at every pin
    print(f"{label}: reading {args.voltage_csv}")
    xs, ys, drops = [], [], []
    outline = re.compile(args.outline)
    groups = {}
    with open(args.voltage_csv) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or header[-1] != "Voltage":
            raise MapError(f"{args.voltage_csv}: unexpected header {header}")
        for row in reader:
            if len(row) != len(header):
                raise MapError(f"{args.voltage_csv}: unparsed line {row}")
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(abs(float(row[5]) - args.nominal) * 1000)
            match = outline.match(row[0])
            if match:
                box = groups.setdefault(match.group(1), [xs[-1], ys[-1], xs[-1], ys[-1]])
                box[:] = [min(box[0], xs[-1]), min(box[1], ys[-1]), max(box[2], xs[-1]), max(box[3], ys[-1])]
    if not drops:
        raise MapError(f"{args.voltage_csv} holds no pins")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    worst = drops.max()
    if worst <= 0:
        raise MapError(f"{args.voltage_csv}: no drop anywhere")
    title = f"{args.title}, worst {worst:.2f} mV ({worst / args.supply / 10:.3f}%)"

    # Keep each pixel's worst drop
    width = int((die[2] - die[0]) / args.um_per_pixel) + 1
    height = int((die[3] - die[1]) / args.um_per_pixel) + 1
    columns = ((xs - die[0]) / args.um_per_pixel).astype(int).clip(0, width - 1)
    rows = (height - 1 - ((ys - die[1]) / args.um_per_pixel).astype(int)).clip(0, height - 1)
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (rows, columns), drops)
    image = colours(grid / worst)
    image[grid < 0] = EMPTY
    image = image.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
    height, width = image.shape[0], image.shape[1]
    step = args.um_per_pixel / args.zoom

    # Outline the partitions by their pins
    for box in groups.values():
        left, right = int((box[0] - die[0]) / step), int((box[2] - die[0]) / step)
        top, bottom = height - 1 - int((box[3] - die[1]) / step), height - 1 - int((box[1] - die[1]) / step)
        image[top, left:right + 1] = image[bottom, left:right + 1] = 90
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = 90

    # Mark the feed pins in black
    for box in pins:
        left = int((box[0] - die[0]) / step)
        right = int((box[2] - die[0]) / step)
        top = height - 1 - int((box[3] - die[1]) / step)
        bottom = height - 1 - int((box[1] - die[1]) / step)
        image[max(top - 2, 0):min(bottom + 3, height), max(left - 2, 0):min(right + 3, width)] = 0

    # Place the map and the scale bar on a white canvas
    canvas = numpy.full((TITLE + height + MARGIN, MARGIN + width + MARGIN + BAR + LABELS, 3), 255, dtype=numpy.uint8)
    canvas[TITLE:TITLE + height, MARGIN:MARGIN + width] = image
    bar_left = MARGIN + width + MARGIN
    scale = colours(numpy.linspace(1, 0, height))
    canvas[TITLE:TITLE + height, bar_left:bar_left + BAR] = scale[:, None, :]

    # Write the picture and label it
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "map.ppm")
        with open(raw, "wb") as file:
            file.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
            file.write(canvas.tobytes())
        command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "16", "-fill", "black",
                   "-annotate", f"+{MARGIN}+{TITLE - 12}", title, "-pointsize", "13"]
        for fraction in (0, 0.25, 0.5, 0.75, 1):
            y = TITLE + round((1 - fraction) * (height - 1)) + 5
            command += ["-annotate", f"+{bar_left + BAR + 5}+{y}", f"{fraction * worst:.2f} mV"]
        command += ["-colors", "64", "-strip", args.png]
        subprocess.run(command, check=True)
    print(f"{label}: worst {worst:.2f} mV over {len(drops)} pins, {width} x {height} pixels, wrote {args.png}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"voltage map: FAIL {error}")
        sys.exit(1)
