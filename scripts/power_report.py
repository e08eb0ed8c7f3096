#!/usr/bin/env python3
# IR and EM report at peak power

import argparse
import csv
import json
import os
import re
import sys
import tomllib

import check_em

# The drop is linear in the current, so the drop at 1.25 x peak is 1.25 times the drop at peak
PEAK_FACTOR = 1.25
LIMIT_PCT = 2.0
CLOCK_PERIOD_NS = 7.27


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def newer(path, layouts):
    for layout in layouts:
        if os.path.getmtime(path) < os.path.getmtime(layout):
            fail(f"{path} is older than {layout}; run the analysis again on the present layout")


def read_sheet_resistance(tech_lef):
    """Return each routing layer's RPERSQ in ohms from the technology LEF."""
    ohms = {}
    layer = None
    for line in check_em.lef_statements(tech_lef):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            ohms[layer] = float(words[2])
    return ohms


def read_layout(def_file, tech_lef):
    """Return the die box, the supply nets with their use, and the supply wires of the layout."""
    layers, lef_vias = check_em.read_tech_lef(tech_lef)
    layer_order = {layer["name"]: (layer["type"], position) for position, layer in enumerate(layers)}
    sections = check_em.def_sections(def_file)
    die = None
    with open(def_file) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
                break
    if die is None:
        fail(f"{def_file}: no DIEAREA")
    nets = {}
    for words in sections["SPECIALNETS"]:
        use = words[words.index("USE") + 1] if "USE" in words else ""
        if use in ("POWER", "GROUND"):
            nets[words[1]] = use
    if not nets:
        fail(f"{def_file}: no supply nets")
    vias = check_em.def_vias(sections["VIAS"], lef_vias, layer_order)
    wires, _, _ = check_em.special_wiring(sections["SPECIALNETS"], list(nets), vias)
    return die, nets, wires


def worst_drop(path, nominal):
    """Return the worst drop in volts, where it is, and the number of pins."""
    worst = (-1.0, None)
    count = 0
    with open(need(path)) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or header[-1] != "Voltage" or len(header) != 6:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"{path}: unparsed line {row}")
            try:
                drop = abs(float(row[5]) - nominal)
                x, y = float(row[3]), float(row[4])
            except ValueError:
                fail(f"{path}: unparsed line {row}")
            count += 1
            if drop > worst[0]:
                worst = (drop, (row[0], row[2], x, y))
    if count == 0:
        fail(f"{path} holds no pins")
    return worst[0], worst[1], count


def tap_currents(path, layer, squares):
    """Return the current that leaves each box, summed over the segments from its nodes on the tap's layer."""
    currents = [0.0] * len(squares)
    with open(need(path)) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or header[-1] != "Current" or len(header) != 7:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                fail(f"{path}: unparsed line {row}")
            try:
                ends = ((row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                        (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000)))
                amperes = abs(float(row[6]))
            except ValueError:
                fail(f"{path}: unparsed line {row}")
            for index, box in enumerate(squares):
                inside = [name == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for name, x, y in ends]
                if inside[0] != inside[1]:
                    currents[index] += amperes
    return currents


def read_power_run(level, run_dir, config, layout, sram_cells):
    """Return the power, the workload window and the SRAMs' share of one sign-off run."""
    report_path = need(os.path.join(run_dir, "report.json"))
    newer(report_path, [need(layout)])
    with open(report_path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    power_mw = figures.get("power_mw")
    if not isinstance(power_mw, (int, float)):
        fail(f"{report_path} has no figure power_mw")
    power = report.get("checks", {}).get("power", {})
    items = {item["name"]: item["text"] for item in power.get("items", [])}
    if "total" not in items:
        fail(f"{report_path} has no power item 'total'")

    # Take the window from the power check's own note, and the names of its bounds from the configuration
    with open(need(config), "rb") as file:
        settings = tomllib.load(file).get("power", {})
    window = {}
    if "from_ns" in settings or "to_ns" in settings:
        counted = [re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note) for note in power.get("notes", [])]
        counted = [match for match in counted if match]
        if len(counted) != 1:
            fail(f"{config} sets a power window, but the power check of {report_path} notes none")
        for key, value in zip(("from_ns", "to_ns"), counted[0].groups()):
            name = settings.get(key)
            window[key] = (name if isinstance(name, str) else None, float(value))
    # Count the window in burst intervals of the workload
    intervals = None
    interval_cycles = figures.get("bench_burst_interval_cycles")
    if isinstance(interval_cycles, (int, float)) and isinstance(figures.get("workload_ns"), (int, float)):
        intervals = figures["workload_ns"] / (interval_cycles * CLOCK_PERIOD_NS)
    if not isinstance(figures.get("workload_ns"), (int, float)):
        fail(f"{report_path} has no figure workload_ns")

    # Add up the SRAMs' own power
    tsv = need(os.path.join(run_dir, "power", "instances.tsv"))
    total = 0.0
    sram = 0.0
    hardened = {}
    with open(tsv) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{tsv}: unparsed line {row}")
            total += watts
            if re.fullmatch(sram_cells, row["cell"]):
                sram += watts
            hardened[row["cell"]] = hardened.get(row["cell"], 0) + 1
    if total <= 0:
        fail(f"{tsv} holds no power")
    return {"level": level, "report": report_path, "power_mw": float(power_mw), "total": items["total"],
            "window": window, "intervals": intervals, "workload_ns": figures.get("workload_ns"),
            "sram_mw": sram * 1000, "cell_counts": hardened, "sources": settings.get("sources", {})}


def window_text(run):
    if not run["window"]:
        return f"the whole workload run ({run['workload_ns']:.0f} ns), since [power] sets no window"
    parts = []
    for key in ("from_ns", "to_ns"):
        if key in run["window"]:
            name, value = run["window"][key]
            parts.append(f"{key} {value:.1f}" + (f" (FIGURE {name})" if name else ""))
    text = ", ".join(parts)
    text += f", workload_ns {run['workload_ns']:.0f}"
    if isinstance(run["intervals"], (int, float)):
        text += f", {run['intervals']:.2f} burst intervals"
    return text


def strap_distance(box, net, wires, layer, die):
    """Return the tap's length from its fed square to the centre of its own rail's nearest strap,
    and whether that strap reaches into the square."""
    x = (box[0] + box[2]) / 2
    north = abs(box[3] - die[3]) < abs(box[1] - die[1])
    best = None
    for rect in wires.get((net, layer), []):
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        if width <= height or not rect[0] <= x <= rect[2]:
            continue
        centre = (rect[1] + rect[3]) / 2
        distance = box[1] - centre if north else centre - box[3]
        if distance >= 0 and (best is None or distance < best[0]):
            best = (distance, rect[1] < box[3] and rect[3] > box[1])
    return best


def main():
    parser = argparse.ArgumentParser(description="Write the IR and EM report of one supply run at peak power.")
    parser.add_argument("name")
    parser.add_argument("--run", required=True, help="what made the supply run, for the report's header")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--em-json", required=True, help="the EM check's JSON of the same run")
    parser.add_argument("--layout", required=True, help="the DEF that the run solved")
    parser.add_argument("--newer-than", nargs="*", default=[], help="layouts that the run must be newer than")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--power-run", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "DIR", "CONFIG", "LAYOUT"),
                        help="a sign-off run whose power the supply run used, its configuration and its layout")
    parser.add_argument("--flat-log", help="the flat run's log, whose power line gives its total")
    parser.add_argument("--partition-ir", help="the partition's ir folder, whose drop adds to this level's")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limits", help="the level's limits, whose ir_drop_pct is its share of the drop at peak")
    parser.add_argument("--taps", type=int, default=0, help="the number of taps on the die edge that feed the run")
    parser.add_argument("--sram-cells", default="RM_IHPSG13_.*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="also write the report's summary, for the records")
    args = parser.parse_args()
    label = f"power report {args.name}"
    lines = []

    # Check the inputs
    print(f"{label}: reading {args.ir_dir}, {args.em_json} and {args.layout}")
    for path in [args.layout, args.tech_lef, args.em_json] + args.newer_than:
        need(path)
    die, nets, wires = read_layout(args.layout, args.tech_lef)
    nominal = {net: (args.volts if use == "POWER" else 0.0) for net, use in nets.items()}
    for net in nets:
        for kind in ("voltage", "current"):
            newer(need(os.path.join(args.ir_dir, f"{net}.{kind}.csv")), args.newer_than + [args.layout])
    with open(args.em_json) as file:
        em = json.load(file)
    for key in ("worst_by_layer", "layers", "pins", "allowed_use", "segments", "verdict"):
        if key not in em:
            fail(f"{args.em_json} has no {key}")
    newer(args.em_json, [os.path.join(args.ir_dir, f"{net}.current.csv") for net in nets])

    # Take this run's share of the drop
    share = LIMIT_PCT / PEAK_FACTOR
    if args.limits:
        with open(need(args.limits), "rb") as file:
            share = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
        if not isinstance(share, (int, float)):
            fail(f"{args.limits} has no [limits] ir_drop_pct")

    # Read the power runs
    # The first run is this level's. A partition's run counts once for each of its instances.
    runs = [read_power_run(*run, args.sram_cells) for run in args.power_run]
    power_mw = runs[0]["power_mw"]
    sram_mw = runs[0]["sram_mw"]
    for run in runs[1:]:
        copies = runs[0]["cell_counts"].get(run["level"], 0)
        if not copies:
            fail(f"{runs[0]['report']}: no instance of {run['level']}")
        sram_mw += copies * run["sram_mw"]
    if args.flat_log:
        with open(need(args.flat_log)) as file:
            match = re.search(r"power ([\d.]+) mW in all, ([\d.]+) mW in the top's cells, ([\d.]+) mW in the partitions", file.read())
        if not match:
            fail(f"{args.flat_log} has no power line")
        power_mw = float(match.group(1))

    # Find each rail's worst drop
    drops = {}
    for net in sorted(nets):
        drop, where, count = worst_drop(os.path.join(args.ir_dir, f"{net}.voltage.csv"), nominal[net])
        drops[net] = (drop, where, count)
        print(f"{label}: {net} worst drop {drop * 1000:.2f} mV over {count} pins")
    partition_drops = {}
    if args.partition_ir:
        for net in sorted(nets):
            drop, _, _ = worst_drop(os.path.join(args.partition_ir, f"{net}.voltage.csv"), nominal[net])
            partition_drops[net] = drop

    # Match the feeds to the EM check's pins
    feeds = []
    if args.taps:
        sources = runs[0]["sources"] if not args.flat_log else {}
        pins = em["pins"]
        if sources:
            points = [(net, point[0], point[1], point[2]) for net, items in sources.items() for point in items]
        else:
            points = [(pin["net"], em["pin_layer"], pin["x"], pin["y"]) for pin in pins]
        for net, layer, x, y in points:
            found = [pin for pin in pins if pin["net"] == net and any(
                box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in pin["boxes"])]
            if len(found) != 1:
                fail(f"feed {net} ({x}, {y}) lies in {len(found)} pins of the EM check")
            box = [round(value * 1000) for value in found[0]["boxes"][0]]
            width = box[2] - box[0]
            north = abs(box[3] - die[3]) < abs(box[1] - die[1])
            fed = (box[0], die[3] - width, box[2], die[3]) if north else (box[0], die[1], box[2], die[1] + width)
            strap = strap_distance(fed, net, wires, layer, die)
            if strap is None:
                fail(f"feed {net} ({x}, {y}): no strap of {net} on {layer} beyond its tap")
            length, overlaps = strap
            # Count a feed point's current where it leaves the fed square. A run fed at its pins
            # holds every node of a strap that reaches into the square at the supply, so that tap's
            # current is counted where it leaves the tap, up to the strap's centre line. Where the
            # strap stays clear of the square, the tap between them is below the supply, and current
            # from another tap can run along the strap through that part, so the square is taken.
            reach = fed
            if not sources and overlaps:
                reach = (fed[0], fed[1] - length, fed[2], fed[3]) if north else (fed[0], fed[1], fed[2], fed[3] + length)
            feeds.append({"net": net, "layer": layer, "x": x, "y": y, "edge": "north" if north else "south",
                          "square": fed, "reach": reach, "length": length / 1000, "width": width / 1000})
        if len(feeds) != args.taps:
            fail(f"expected {args.taps} taps, found {len(feeds)}")

        # Take each tap's current where it leaves the tap, and check that the taps carry the whole run
        for net in sorted(nets):
            ours = [feed for feed in feeds if feed["net"] == net]
            layers = {feed["layer"] for feed in ours}
            if len(layers) != 1:
                fail(f"the {net} taps lie on {len(layers)} layers")
            currents = tap_currents(os.path.join(args.ir_dir, f"{net}.current.csv"), layers.pop(),
                                    [feed["reach"] for feed in ours])
            for feed, amperes in zip(ours, currents):
                feed["ma"] = amperes * 1000
            expected = power_mw / args.volts
            if abs(sum(currents) * 1000 - expected) > 0.01 * expected:
                fail(f"the {net} taps carry {sum(currents) * 1000:.2f} mA, where {power_mw:.2f} mW at "
                     f"{args.volts:g} V needs {expected:.2f} mA")
        sheet = read_sheet_resistance(args.tech_lef)
        for feed in feeds:
            if feed["layer"] not in sheet:
                fail(f"{args.tech_lef}: no sheet resistance for {feed['layer']}")
            feed["ohms"] = sheet[feed["layer"]] * feed["length"] / feed["width"]
            feed["drop_mv"] = feed["ma"] * feed["ohms"]
    elif not em["pins"]:
        fail(f"{args.em_json} lists no supply pins")

    # Judge the drop
    factor_limit = LIMIT_PCT / PEAK_FACTOR
    rows = []
    for net in sorted(nets):
        drop, where, count = drops[net]
        pct = 100 * drop / args.volts
        scaled = PEAK_FACTOR * pct
        verdict = "pass" if pct <= share else "FAIL"
        rows.append((net, drop, pct, scaled, verdict, where, count))

    # Header and summary
    title = f"Power report {args.name}"
    lines += [title, "=" * len(title), f"run: {args.run}"]
    # Call the power peak only where every run is limited to the peak window
    basis = "peak" if all(run["window"] for run in runs) else "mean"
    lines.append(f"power {power_mw:.2f} mW at {args.volts:g} V, {PEAK_FACTOR * power_mw:.2f} mW at {PEAK_FACTOR:g} x")
    if basis != "peak":
        lines.append("not at peak: a power run without a window gives the whole workload's mean, which its start "
                     "and drain lower, so the drops and currents below are those of that mean")
    lines.append(f"estimate: {sram_mw:.2f} mW ({100 * sram_mw / power_mw:.1f}%) of it is the SRAMs', from the kit's "
                 "typical SRAM views, which give one fixed energy for each access")
    for run in runs:
        lines.append(f"power of {run['level']}: {run['total']} ({run['report']})")
        lines.append(f"window of {run['level']}: {window_text(run)}")
    limit_text = f"limit: {LIMIT_PCT:g}% at {PEAK_FACTOR:g} x peak, so {factor_limit:g}% at peak"
    if args.limits:
        limit_text += f"; this level's share {share:g}% at peak, {PEAK_FACTOR * share:g}% at {PEAK_FACTOR:g} x"
    lines.append(limit_text)
    for net, drop, pct, scaled, verdict, where, count in rows:
        lines.append(f"{net} worst drop {drop * 1000:.2f} mV, {pct:.3f}% at {basis} power, {scaled:.3f}% at {PEAK_FACTOR:g} x "
                     f"({'share' if args.limits else 'limit'} {PEAK_FACTOR * share:g}%): {verdict}")
    if partition_drops:
        for net in sorted(nets):
            both = 100 * (partition_drops[net] + drops[net][0]) / args.volts
            verdict = "pass" if PEAK_FACTOR * both <= LIMIT_PCT else "FAIL"
            lines.append(f"{net} with the partition's {100 * partition_drops[net] / args.volts:.3f}%: {both:.3f}% at {basis} power, "
                         f"{PEAK_FACTOR * both:.3f}% at {PEAK_FACTOR:g} x (limit {LIMIT_PCT:g}%): {verdict}")
    if feeds:
        worst_tap = max(feeds, key=lambda feed: feed["drop_mv"])
        lines.append(f"taps: {min(feed['ma'] for feed in feeds):.2f} to {max(feed['ma'] for feed in feeds):.2f} mA, "
                     f"largest drop along a tap {worst_tap['drop_mv']:.3f} mV ({worst_tap['net']} {worst_tap['edge']} "
                     f"x {worst_tap['x']:g})")
    layer_rows = []
    for layer in em["layers"]:
        worst = em["worst_by_layer"].get(layer)
        layer_rows.append((layer, worst))
    judged = [(layer, worst) for layer, worst in layer_rows if worst]
    if not judged:
        fail(f"{args.em_json} judges no layer")
    top_layer, top_worst = max(judged, key=lambda item: item[1]["use"])
    allowed = em["allowed_use"]
    em_verdict = "pass" if em["verdict"] == "pass" and top_worst["use"] <= allowed else "FAIL"
    lines.append(f"EM worst {top_layer} {100 * top_worst['use']:.2f}% of the LEF limit, "
                 f"{100 * top_worst['use'] / allowed:.1f}% of the allowed {allowed:g} x LEF, "
                 f"over {em['segments']} segments: {em_verdict}")

    # Give the power that would bring the worst rail and the worst segment to their limits
    worst_pct = max(row[2] for row in rows)
    lines.append(f"headroom: the power may grow {share / worst_pct:.2f} x before the worst rail reaches {share:g}%, "
                 f"and {allowed / top_worst['use']:.2f} x before the worst segment reaches {allowed:g} x LEF")

    # IR drop
    lines += ["", "IR drop", "-------",
              f"Static drop of every cell and macro supply pin, at {args.volts:g} V. The drop is linear in the "
              f"current, so the drop at {PEAK_FACTOR:g} x peak is {PEAK_FACTOR:g} times that at peak.", ""]
    lines.append(f"  {'rail':5s} {'pins':>7s} {'mV':>8s} {'% ' + basis:>8s} {'% 1.25x':>8s} {'limit':>6s}  verdict  worst pin")
    for net, drop, pct, scaled, verdict, where, count in rows:
        lines.append(f"  {net:5s} {count:7d} {drop * 1000:8.3f} {pct:8.3f} {scaled:8.3f} {PEAK_FACTOR * share:6.3f}  "
                     f"{verdict:7s}  {where[0]} {where[1]} ({where[2]:.2f}, {where[3]:.2f})")

    # Feeds
    lines += ["", "Feeds", "-----"]
    if feeds:
        lines.append(f"Each tap is held at the supply over a {feeds[0]['width']:g} um square at the die edge, and over "
                     "the part of a strap that reaches into that square, so the voltage at each feed point is the "
                     "supply's. The drop along a tap is its current times the resistance from that square to the "
                     "centre of its strap (LEF sheet resistance). Where the run is fed at its pins and the strap "
                     "reaches into the square, the tap's current is taken where it leaves the tap, up to that "
                     "centre line; elsewhere it is taken where it leaves the square.")
        lines.append("")
        lines.append(f"  {'rail':5s} {'edge':6s} {'x (um)':>9s} {'mA':>8s} {'um':>7s} {'mohm':>7s} {'drop mV':>8s} "
                     f"{'V at strap':>10s}")
        for feed in sorted(feeds, key=lambda feed: (feed["net"], feed["edge"], feed["x"])):
            at_strap = nominal[feed["net"]] + (feed["drop_mv"] if nominal[feed["net"]] == 0 else -feed["drop_mv"]) / 1000
            lines.append(f"  {feed['net']:5s} {feed['edge']:6s} {feed['x']:9.2f} {feed['ma']:8.3f} {feed['length']:7.2f} "
                         f"{1000 * feed['ohms']:7.2f} {feed['drop_mv']:8.3f} {at_strap:10.5f}")
        for net in sorted(nets):
            lines.append(f"  {net} taps carry {sum(feed['ma'] for feed in feeds if feed['net'] == net):.2f} mA in all")
    else:
        lines.append(f"The run is fed over the whole of every supply pin on {em['pin_layer']}, which the analysis "
                     "holds at the supply, so there is no tap and no drop at a feed. The current leaving each pin:")
        lines.append("")
        for net in sorted(nets):
            pins = [pin for pin in em["pins"] if pin["net"] == net]
            lines.append(f"  {net}: {len(pins)} pins, {sum(pin['ma'] for pin in pins):.3f} mA in all, "
                         f"largest {max(pin['ma'] for pin in pins):.3f} mA")
        for pin in em["pins"]:
            lines.append(f"  {pin['net']:5s} x {pin['x']:8.2f} y {pin['y']:8.2f} {pin['ma']:9.3f} mA")

    # Electromigration
    lines += ["", "Electromigration", "----------------",
              f"Worst supply segment of each layer, against the LEF's DC limit and the allowed {allowed:g} of it "
              "(0.7 of the limit derated by 0.6).", ""]
    lines.append(f"  {'layer':10s} {'mA':>9s} {'% LEF':>7s} {'% allowed':>9s}  {'carried by':22s} segment")
    first_metal = next((index for index, name in enumerate(em["layers"]) if name in em["worst_by_layer"]), 0)
    for layer, worst in layer_rows[first_metal:]:
        if not worst:
            lines.append(f"  {layer:10s} {'-':>9s} {'-':>7s} {'-':>9s}  no supply segment")
            continue
        lines.append(f"  {layer:10s} {worst['ma']:9.4f} {100 * worst['use']:7.2f} {100 * worst['use'] / allowed:9.1f}  "
                     f"{worst['what']:22s} {worst['from'][0]} ({worst['from'][1]:.2f}, {worst['from'][2]:.2f}) to "
                     f"{worst['to'][0]} ({worst['to'][1]:.2f}, {worst['to'][2]:.2f})")

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{label}: wrote {args.out}")

    # Write the summary with a line on its origin
    if args.summary:
        os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
        with open(args.summary, "w") as file:
            file.write(f"Summary of {args.out}, written by make power-reports (scripts/power_report.py)\n\n")
            file.write("\n".join(lines[:lines.index("")]) + "\n")
        print(f"{label}: wrote {args.summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, check_em.CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"power report: FAIL {error}")
        sys.exit(1)
