#!/usr/bin/env python3
"""Nets of a metal-only ECO: hold every other net as a special net, and splice the routed nets back."""

import argparse
import re
import sys

HELD_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
STATEMENT = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.S | re.M)


class NetError(Exception):
    pass


def read_changed(path, empty=False):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names and not empty:
        raise NetError(f"{path} lists no nets")
    return names


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise NetError(f"no {name} section")
    return match


def split_statements(body):
    """Statements of a DEF section, as (name, text) in order."""
    statements = []
    for chunk in re.split(r"(?<=;)\n", body):
        if chunk.strip():
            name = chunk.split()[1]
            statements.append((name, chunk.rstrip("\n")))
    return statements


def layer_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
    return widths


def rules(text, scale):
    """Widths of the DEF's non-default rules, by rule and layer, in database units."""
    found = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not match:
        return found
    for rule in re.split(r"(?<=;)\n", match.group(1)):
        words = rule.split()
        if len(words) < 2:
            continue
        widths = {}
        for position, word in enumerate(words):
            if word == "LAYER" and words[position + 2] == "WIDTH":
                widths[words[position + 1]] = int(words[position + 3])
        found[words[1]] = widths
    return found


def special_wiring(name, words, widths, scale, rule_widths):
    """Turn the routing words of a regular net into special rectangles and vias of the same shapes."""
    rects = []
    vias = []
    layer = None
    width = 0
    last = None
    position = 0

    def segment(a, b, ext_a, ext_b):
        (x1, y1), (x2, y2) = a, b
        half = width // 2
        if y1 == y2:
            low, high = (x1 - ext_a, x2 + ext_b) if x1 <= x2 else (x2 - ext_b, x1 + ext_a)
            rects.append(f"{layer} ( {low} {y1 - half} ) ( {high} {y1 + half} )")
        elif x1 == x2:
            low, high = (y1 - ext_a, y2 + ext_b) if y1 <= y2 else (y2 - ext_b, y1 + ext_a)
            rects.append(f"{layer} ( {x1 - half} {low} ) ( {x1 + half} {high} )")
        else:
            raise NetError(f"net {name}: diagonal wire")

    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[position + 1]
            width = rule_widths.get(layer, round(widths[layer] * scale))
            last = None
            position += 2
            if words[position] == "TAPER":
                width = round(widths[layer] * scale)
                position += 1
            continue
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else width // 2
            if last is None:
                last_ext = ext
            else:
                segment(last, (x, y), last_ext, ext)
                last_ext = ext
            last = (x, y)
            position = end + 1
            continue
        if word == "RECT":
            end = words.index(")", position)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:end])
            x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
            # A special rectangle needs one even side, so a patch odd both ways grows by one unit
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 1
            rects.append(f"{layer} ( {x1} {y1} ) ( {x2} {y2} )")
            position = end + 1
            continue
        if word == "VIRTUAL":
            last = None
            position += 1
            continue
        if word in (";", "+", "SHAPE", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY"):
            break
        if re.fullmatch(r"[A-Za-z_][\w$]*", word) and last is not None:
            # The writer ends every path at its via, so a via never changes the layer mid-path
            if position + 1 < len(words) and words[position + 1] == "(":
                raise NetError(f"net {name}: a path goes on after via {word}")
            vias.append(f"{layer} 0 ( {last[0]} {last[1]} ) {word}")
            position += 1
            continue
        raise NetError(f"net {name}: cannot read routing word {word!r}")
    return rects, vias


def hold(arguments):
    """Write a DEF in which every net outside the changed list is special, with its shapes."""
    changed = set(read_changed(arguments.changed))
    released = set(read_changed(arguments.release, True)) if arguments.release else set()
    with open(arguments.patched) as handle:
        text = handle.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(arguments.tech_lef)
    ndr = rules(text, scale)
    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")
    kept = []
    held = []
    found = set()
    for name, statement in split_statements(nets.group(2)):
        if name in changed:
            kept.append(statement)
            found.add(name)
            continue
        words = statement.split()
        if name in released:
            # Route a released net again from its pins
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            kept.append(f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in connections) + f" + USE {use} ;")
            found.add(name)
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        start = next((index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")), None)
        rects, vias = [], []
        if start is not None:
            rects, vias = special_wiring(name, words[start:], widths, scale, ndr.get(rule, {}))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        lines = [f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in connections)]
        lines += [f"      + RECT {rect}" for rect in rects]
        if vias:
            lines.append("      + ROUTED " + vias[0])
            lines += [f"      NEW {via}" for via in vias[1:]]
        lines.append(f"      + USE {use} ;")
        held.append("\n".join(lines))
    missing = (changed | released) - found
    if missing:
        raise NetError(f"changed nets not in the DEF: {' '.join(sorted(missing))}")
    special_statements = [statement for _, statement in split_statements(specials.group(2))]
    special_text = f"SPECIALNETS {len(special_statements) + len(held)} ;\n" + "\n".join(
        special_statements + held) + "\nEND SPECIALNETS\n"
    nets_text = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    out = text[:specials.start()] + special_text + text[specials.end():nets.start()] + nets_text + text[nets.end():]
    if specials.start() > nets.start():
        raise NetError("SPECIALNETS follows NETS")
    with open(arguments.out, "w") as handle:
        handle.write(out)
    print(f"eco nets: {len(held)} nets held as special nets, {len(kept)} left to route", flush=True)


def shorts(arguments):
    """List the held nets that the router shorted to a routed net, where they may be routed again."""
    routed = set(read_changed(arguments.changed))
    if arguments.release:
        routed |= set(read_changed(arguments.release, True))
    with open(arguments.base) as handle:
        text = handle.read()
    base = dict(split_statements(section(text, "NETS").group(2)))
    specials = {name for name, _ in split_statements(section(text, "SPECIALNETS").group(2))}
    with open(arguments.report) as handle:
        report = handle.read()
    released = set()
    for kind, sources in re.findall(r"violation type: (.*)\n\s*srcs: (.*)", report):
        nets = re.findall(r"net:(\S+)", sources)
        if not any(net in routed for net in nets):
            continue
        for net in nets:
            if net in routed or net in specials:
                continue
            if net not in base or layers_of(base[net]) & set(HELD_LAYERS):
                print(f"eco nets: {net} meets a routed net ({kind}) but cannot be routed again", flush=True)
                continue
            released.add(net)
    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(released | (routed - set(read_changed(arguments.changed))))))
    print(f"eco nets: {len(released)} held nets released to route again ({' '.join(sorted(released))})", flush=True)
    return 0


def layers_of(statement):
    return set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", statement))


def splice(arguments):
    """Copy the routed changed nets into the patched DEF, and check the layers they use."""
    changed = read_changed(arguments.changed)
    if arguments.release:
        changed += [net for net in read_changed(arguments.release, True) if net not in changed]
    with open(arguments.patched) as handle:
        text = handle.read()
    with open(arguments.routed) as handle:
        routed = dict(split_statements(section(handle.read(), "NETS").group(2)))
    with open(arguments.base) as handle:
        base = dict(split_statements(section(handle.read(), "NETS").group(2)))
    nets = section(text, "NETS")
    statements = split_statements(nets.group(2))
    failures = 0
    out = []
    for name, statement in statements:
        if name in changed:
            if name not in routed:
                raise NetError(f"net {name} is not in the routed DEF")
            statement = routed[name]
            high = layers_of(statement) & set(HELD_LAYERS)
            old_high = layers_of(base.get(name, "")) & set(HELD_LAYERS)
            if high or old_high:
                print(f"eco nets: FAIL net {name} uses {' '.join(sorted(high | old_high))}", flush=True)
                failures += 1
            if "ROUTED" not in statement and len(re.findall(r"\( \S+ \S+ \)", statement.split("+")[0])) > 1:
                print(f"eco nets: FAIL net {name} is not routed", flush=True)
                failures += 1
        out.append(statement)
    text = text[:nets.start()] + f"NETS {len(out)} ;\n" + "\n".join(out) + "\nEND NETS\n" + text[nets.end():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    # Refuse the splice while the router's last report names a routed net
    with open(arguments.report) as handle:
        report = handle.read()
    for kind, sources in re.findall(r"violation type: (.*)\n\s*srcs: (.*)", report):
        nets = [net for net in re.findall(r"net:(\S+)", sources) if net in changed]
        if nets:
            print(f"eco nets: FAIL {kind} on {' '.join(nets)}", flush=True)
            failures += 1
    layers = sorted(set().union(*(layers_of(routed[name]) for name in changed)))
    print(f"eco nets: {len(changed)} nets spliced, on {' '.join(layers)}", flush=True)
    if failures:
        return 1
    print("eco nets: PASS", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="make every unchanged net special")
    hold_parser.add_argument("patched")
    hold_parser.add_argument("changed")
    hold_parser.add_argument("tech_lef")
    hold_parser.add_argument("out")
    hold_parser.add_argument("--release", help="further nets to route again, their wiring removed")
    shorts_parser = commands.add_parser("shorts", help="release the held nets that meet a routed net")
    shorts_parser.add_argument("report", help="the router's violation report")
    shorts_parser.add_argument("base", help="the patched DEF, whose wiring of each net is checked")
    shorts_parser.add_argument("changed")
    shorts_parser.add_argument("out", help="the released nets, with those released before")
    shorts_parser.add_argument("--release", help="nets released before")
    splice_parser = commands.add_parser("splice", help="copy the routed changed nets into the patched DEF")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("base", help="the base DEF, whose wiring of the changed nets is checked")
    splice_parser.add_argument("changed")
    splice_parser.add_argument("out")
    splice_parser.add_argument("--release", help="held nets that were routed again")
    splice_parser.add_argument("--report", required=True, help="the router's violation report of the last round")
    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
            return 0
        if arguments.command == "shorts":
            return shorts(arguments)
        return splice(arguments)
    except (NetError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"eco nets: FAIL {type(error).__name__}: {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
