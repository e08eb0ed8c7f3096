#!/usr/bin/env python3
# Flat supply layout of the bank

import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)((?:\s+\S+)?)\s*\)")


class FlatError(Exception):
    pass


def read_def(path):
    """Return the header lines and each section's statements, each a list of lines."""
    header = []
    sections = {name: [] for name in SECTIONS}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] in HEADER:
                    header.append(line.rstrip("\n"))
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise FlatError(f"{path}: unterminated statement in {section}")
                section = None
                continue
            statement.append(line.rstrip("\n"))
            if words[-1] == ";":
                sections[section].append(statement)
                statement = []
    if section is not None:
        raise FlatError(f"{path}: section {section} has no end")
    return header, sections


def statement_name(statement):
    words = statement[0].split()
    if len(words) < 2 or words[0] != "-":
        raise FlatError(f"unparsed statement: {statement[0].strip()}")
    return words[1]


def shift_points(text, dx, dy):
    """Move every point of a wiring or shape text, keeping '*' and extensions."""
    def move(match):
        x, y, rest = match.group(1), match.group(2), match.group(3)
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{rest} )"
    return POINT.sub(move, text)


def rename_vias(text, renamed):
    """Give the partition's via names their prefix where a wiring statement places them."""
    def swap(match):
        return match.group(1) + renamed[match.group(2)] + match.group(3)
    if not renamed:
        return text
    pattern = r"(\)\s+)(" + "|".join(re.escape(name) for name in sorted(renamed, key=len, reverse=True)) + r")(\s|;|$)"
    return re.sub(pattern, swap, text)


def partition_wiring(statement, dx, dy, renamed):
    """Return the wiring of a partition's supply net as NEW segments of the top's net."""
    text = " ".join(line.strip() for line in statement)
    if "+ POLYGON" in text:
        raise FlatError(f"special net {statement_name(statement)}: polygons are not handled")
    start = re.search(r"\+ (ROUTED|FIXED|COVER|RECT)\b", text)
    if not start:
        return []
    wiring = text[start.start():]
    wiring = re.sub(r"\+ USE \S+", " ", wiring).rstrip().rstrip(";")
    if re.search(r"\+ (SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|PROPERTY|FIXEDBUMP)\b", wiring):
        raise FlatError(f"special net {statement_name(statement)}: unhandled attribute in {wiring[:80]}")
    wiring = shift_points(wiring, dx, dy)
    wiring = rename_vias(wiring, renamed)
    lines = []
    for part in re.split(r"(?=\+ (?:ROUTED|FIXED|COVER|RECT)\b|\bNEW\b)", wiring):
        part = part.strip()
        if not part:
            continue
        if part.startswith("+ RECT"):
            lines.append("      " + part)
        else:
            part = re.sub(r"^(\+ (ROUTED|FIXED|COVER)|NEW)\s+", "", part)
            lines.append("      NEW " + part)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the bank's supply layout with every partition's cells and grid in place.")
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("partition_master")
    parser.add_argument("output")
    parser.add_argument("--skip-masters", default="sg13g2_fill_.*",
                        help="cells left out, as a regular expression (fill cells draw no current)")
    args = parser.parse_args()
    label = "flat supply layout"
    skip = re.compile(args.skip_masters)

    # Read both layouts
    print(f"{label}: reading {args.top_def}")
    top_header, top = read_def(args.top_def)
    print(f"{label}: reading {args.partition_def}")
    partition_header, partition = read_def(args.partition_def)
    for path, header in ((args.top_def, top_header), (args.partition_def, partition_header)):
        units = [line.split()[3] for line in header if line.startswith("UNITS")]
        if units != ["1000"]:
            raise FlatError(f"{path}: expected 1000 units a micron, found {units}")

    # Find the partitions
    placements = []
    kept = []
    for statement in top["COMPONENTS"]:
        words = " ".join(statement).split()
        if words[2] == args.partition_master:
            position = words.index("(")
            orientation = words[position + 4]
            if orientation != "N":
                raise FlatError(f"partition {words[1]} in orientation {orientation}; only N is handled")
            placements.append((words[1], int(words[position + 1]), int(words[position + 2])))
        elif not skip.fullmatch(words[2]):
            kept.append(statement)
    if not placements:
        raise FlatError(f"no instance of {args.partition_master} in {args.top_def}")
    print(f"{label}: partitions {', '.join(name for name, _, _ in placements)}")

    # Name the partition's vias apart from the top's
    top_vias = {statement_name(statement) for statement in top["VIAS"]}
    renamed = {}
    vias = [statement for statement in top["VIAS"]]
    for statement in partition["VIAS"]:
        name = statement_name(statement)
        renamed[name] = f"partition_{name}"
        if renamed[name] in top_vias:
            raise FlatError(f"via name {renamed[name]} is taken")
        vias.append([statement[0].replace(f"- {name} ", f"- {renamed[name]} ", 1)] + statement[1:])

    # Place the partition's cells under each instance
    components = list(kept)
    partition_cells = 0
    for instance, dx, dy in placements:
        for statement in partition["COMPONENTS"]:
            words = " ".join(statement).split()
            if skip.fullmatch(words[2]):
                continue
            text = " ".join(line.strip() for line in statement)
            text = text.replace(f"- {words[1]} ", f"- {instance}/{words[1]} ", 1)
            components.append(["    " + shift_points(text, dx, dy)])
            partition_cells += 1

    # Find the top's supply nets
    pins = []
    supply_nets = {}
    for statement in top["SPECIALNETS"]:
        text = " ".join(statement)
        use = re.search(r"\+ USE (\S+)", text)
        if use and use.group(1) in ("POWER", "GROUND"):
            supply_nets[statement_name(statement)] = statement
    if not supply_nets:
        raise FlatError(f"{args.top_def}: no supply nets")
    # Feed each tap at a square of its width on the die's edge
    # The rest of each tap pin becomes a wire of its net, so that the tap's own resistance counts.
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in top_header if line.startswith("DIEAREA")))]
    if len(die) != 4:
        raise FlatError(f"{args.top_def}: unparsed die area")
    tap_wires = {net: [] for net in supply_nets}
    for statement in top["PINS"]:
        text = " ".join(line.strip() for line in statement)
        net = re.search(r"\+ NET (\S+)", text)
        if not net or net.group(1) not in supply_nets:
            continue
        ports = []
        for port in re.split(r"\+ PORT", text)[1:]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if len(layers) != 1 or not place or place.group(3) != "N":
                raise FlatError(f"supply pin {statement_name(statement)}: expected one shape in orientation N a port")
            layer, x1, y1, x2, y2 = layers[0]
            x, y = int(place.group(1)), int(place.group(2))
            box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            tap_wires[net.group(1)].append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
            width = min(box[2] - box[0], box[3] - box[1])
            if box[1] == die[1]:
                feed = (box[0], box[1], box[2], box[1] + width)
            elif box[3] == die[3]:
                feed = (box[0], box[3] - width, box[2], box[3])
            elif box[0] == die[0]:
                feed = (box[0], box[1], box[0] + width, box[3])
            elif box[2] == die[2]:
                feed = (box[2] - width, box[1], box[2], box[3])
            else:
                raise FlatError(f"supply pin {statement_name(statement)}: a port off the die's edge at {box}")
            centre_x, centre_y = (feed[0] + feed[2]) // 2, (feed[1] + feed[3]) // 2
            half_x, half_y = (feed[2] - feed[0]) // 2, (feed[3] - feed[1]) // 2
            ports.append(f"      + PORT\n        + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )\n"
                         f"        + FIXED ( {centre_x} {centre_y} ) N")
        if not ports:
            raise FlatError(f"supply pin {statement_name(statement)}: no ports")
        use = "POWER" if "USE POWER" in text else "GROUND"
        pins.append([f"    - {statement_name(statement)} + NET {net.group(1)} + SPECIAL + DIRECTION INOUT + USE {use}"]
                    + ports + ["      ;"])
    if not pins:
        raise FlatError(f"{args.top_def}: no supply pins")

    # Join each partition's grid to the top's net of the same name
    special = []
    partition_nets = {statement_name(statement): statement for statement in partition["SPECIALNETS"]}
    for net, statement in supply_nets.items():
        if net not in partition_nets:
            raise FlatError(f"{args.partition_def}: no special net {net}")
        connections = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", " ".join(statement + partition_nets[net])))
        use = re.search(r"\+ USE (\S+)", " ".join(statement)).group(1)
        head = f"    - {net} ( PIN {net} ) " + " ".join(f"( * {pin} )" for pin in sorted(connections)) + f" + USE {use}"
        body = []
        body += partition_wiring(statement, 0, 0, {})
        for _, dx, dy in placements:
            body += partition_wiring(partition_nets[net], dx, dy, renamed)
        body += tap_wires[net]
        if not body:
            raise FlatError(f"special net {net}: no wiring")

        # Start a new routed list wherever a rectangle broke the last one
        for index, line in enumerate(body):
            if line.strip().startswith("NEW") and (index == 0 or body[index - 1].strip().startswith("+ RECT")):
                body[index] = line.replace("      NEW ", "      + ROUTED ", 1)
        special.append([head] + body + ["      ;"])

    # Write the flat layout
    with open(args.output, "w") as file:
        file.write("\n".join(top_header) + "\n")
        for name, statements in (("VIAS", vias), ("COMPONENTS", components), ("PINS", pins), ("SPECIALNETS", special)):
            file.write(f"{name} {len(statements)} ;\n")
            for statement in statements:
                file.write("\n".join(statement) + "\n")
            file.write(f"END {name}\n")
        file.write("END DESIGN\n")
    print(f"{label}: {len(kept)} top cells, {partition_cells} partition cells, {len(vias)} vias, "
          f"{len(pins)} supply pins, nets {', '.join(supply_nets)} written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (FlatError, OSError, ValueError, IndexError) as error:
        print(f"flat supply layout: FAIL {error}")
        sys.exit(1)
