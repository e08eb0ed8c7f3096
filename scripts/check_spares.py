#!/usr/bin/env python3
"""Spare cell clusters and unread input buffers of a level's DEF."""

import argparse
import math
import re
import sys

from check_floorplan import CheckError, Report, flow_settings, pin_boxes, read_def, read_lefs

# Cluster contents, as flow/scripts/spare_cells.tcl builds them
CLUSTER = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1", "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1",
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1", "buf2": "sg13g2_buf_2", "buf4": "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd3_1", "diode0": "sg13g2_antennanp", "diode1": "sg13g2_antennanp",
    "flop": "sg13g2_sdfrbpq_1", "tie_low0": "sg13g2_tielo", "tie_low1": "sg13g2_tielo",
    "tie_low2": "sg13g2_tielo", "tie_high": "sg13g2_tiehi",
}
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
FLOP_TIED = ("D", "RESET_B")
FLOP_WIRED = ("CLK", "SCE", "SCD", "Q")
# Every standard cell of a partition lies within about 150 um of a cluster
# The 250 um pitch and three rows give at most 151 um in open rows. Cells in the strips between the
# SRAMs' outer edges and the core edge lie up to about 165 um from the nearest cluster.
PARTITION_REACH_UM = 170.0
# A top cluster lies beside its unit's registers
UNIT_REACH_UM = 150.0
# An unread input's buffer lies beside its pin
PIN_REACH_UM = 60.0
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antennanp)")
REGISTER = re.compile(r"^sg13g2_s?dfr")


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def read_clusters(placed):
    clusters = {}
    for name, component in placed["components"].items():
        match = re.fullmatch(r"spare_(\w+?)_(" + "|".join(CLUSTER) + r")", name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
    return clusters


def pin_nets(placed):
    nets = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            nets[(instance, pin)] = net
    return nets


def check_clusters(report, placed, masters, clusters, base):
    """Check each cluster's cells, ties and flip-flop wiring, and list them."""
    nets = pin_nets(placed)
    in_use = set()
    for cluster in sorted(clusters):
        members = clusters[cluster]
        missing = [kind for kind in CLUSTER if kind not in members]
        wrong = [kind for kind, name in members.items() if placed["components"][name]["master"] != CLUSTER[kind]]
        unplaced = [kind for kind, name in members.items() if placed["components"][name]["status"] == "UNPLACED"]
        ties = {}
        for kind, name in members.items():
            master = CLUSTER[kind]
            if master in TIE_OUTPUTS:
                net = nets.get((name, TIE_OUTPUTS[master]))
                if net:
                    ties[net] = kind
        untied = []
        for kind, name in members.items():
            master = masters[CLUSTER[kind]]
            if kind.startswith("tie") or kind.startswith("diode"):
                continue
            for pin, data in master["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                net = nets.get((name, pin))
                if kind == "flop":
                    if pin in FLOP_TIED and net not in ties:
                        untied.append(f"{kind}/{pin}")
                    elif pin in FLOP_WIRED and net is None:
                        untied.append(f"{kind}/{pin} open")
                elif data["direction"] == "INPUT" and net not in ties:
                    if net is None:
                        untied.append(f"{kind}/{pin} open")
                    else:
                        in_use.add(f"{cluster}_{kind}")
                elif data["direction"] == "OUTPUT" and net is not None:
                    in_use.add(f"{cluster}_{kind}")
        x, y = centre(placed["components"][members["flop"]], masters) if "flop" in members else (0.0, 0.0)
        passed = not (missing or wrong or unplaced or untied)
        detail = f"{len(members)} cells at ({x:.1f}, {y:.1f}) um, {len(ties)} ties"
        if missing:
            detail += ", missing " + " ".join(missing)
        if wrong:
            detail += ", wrong master " + " ".join(wrong)
        if unplaced:
            detail += ", unplaced " + " ".join(unplaced)
        if untied:
            detail += ", not tied or open " + " ".join(untied[:6])
        report.result(f"cluster {cluster}", passed, detail)
    if base:
        report.result("spares unused", not in_use,
                      f"{len(in_use)} spare gates in use" + (f" ({' '.join(sorted(in_use)[:8])})" if in_use else ""))
    else:
        print(f"INFO  spares in use: {len(in_use)}" + (f" ({' '.join(sorted(in_use))})" if in_use else ""), flush=True)


def cluster_points(placed, masters, clusters):
    points = {}
    for cluster, members in clusters.items():
        coordinates = [centre(placed["components"][name], masters) for name in members.values()
                       if placed["components"][name]["x"] is not None]
        if coordinates:
            points[cluster] = (sum(x for x, _ in coordinates) / len(coordinates),
                               sum(y for _, y in coordinates) / len(coordinates))
    return points


def check_reach(report, placed, masters, points, limit):
    """Report the largest distance from a standard cell to its nearest cluster."""
    if not points:
        report.result("cluster reach", False, "no clusters")
        return
    worst = (0.0, "", "")
    cells = 0
    for name, component in placed["components"].items():
        master = component["master"]
        if name.startswith("spare_") or NOT_LOGIC.match(master) or component["x"] is None:
            continue
        if masters[master]["class"].startswith("BLOCK"):
            continue
        cells += 1
        x, y = centre(component, masters)
        distance, cluster = min((math.hypot(x - px, y - py), cluster) for cluster, (px, py) in points.items())
        if distance > worst[0]:
            worst = (distance, name, cluster)
    detail = f"largest distance {worst[0]:.1f} um, from {worst[1]} to cluster {worst[2]}, over {cells} cells"
    if limit is None:
        print(f"INFO  cluster reach: {detail}", flush=True)
    else:
        report.result("cluster reach", worst[0] <= limit, f"{detail} (limit {limit:.0f} um)")


def check_units(report, placed, masters, points, units):
    """Check that each top cluster stands beside the median of its unit's registers."""
    for cluster, unit in units.items():
        coordinates = [centre(component, masters) for name, component in placed["components"].items()
                       if name.startswith(unit + ".") and REGISTER.match(component["master"])]
        if cluster not in points or not coordinates:
            report.result(f"cluster {cluster} beside {unit}", False,
                          "cluster missing" if cluster not in points else f"no registers of {unit}")
            continue
        ux = sorted(x for x, _ in coordinates)[len(coordinates) // 2]
        uy = sorted(y for _, y in coordinates)[len(coordinates) // 2]
        distance = math.hypot(points[cluster][0] - ux, points[cluster][1] - uy)
        report.result(f"cluster {cluster} beside {unit}", distance <= UNIT_REACH_UM,
                      f"{distance:.1f} um from the median of its {len(coordinates)} registers "
                      f"(limit {UNIT_REACH_UM:.0f} um)")


def check_unread_inputs(report, placed, masters):
    """Check that every input that drives no logic has a buffer beside its pin."""
    loads = {}
    for net, connections in placed["nets"].items():
        loads[net] = [(instance, pin) for instance, pin in connections if instance != "PIN"]
    buffered = 0
    for name, pin in placed["pins"].items():
        if pin["direction"] != "INPUT" or pin["use"] not in ("SIGNAL", ""):
            continue
        net_loads = loads.get(pin["net"], [])
        buffers = [instance for instance, _ in net_loads if instance.startswith("unread_buffer_")]
        if net_loads and not buffers:
            continue
        boxes = pin_boxes(pin)
        if not buffers or not boxes:
            report.result(f"unread input {name}", False, "no buffer" if not buffers else "pin not placed")
            continue
        _, (x1, y1, x2, y2) = boxes[0]
        x, y = centre(placed["components"][buffers[0]], masters)
        distance = math.hypot(x - (x1 + x2) / 2, y - (y1 + y2) / 2)
        buffered += 1
        if distance > PIN_REACH_UM:
            report.result(f"unread input {name}", False, f"buffer {distance:.1f} um from its pin")
    report.result("unread inputs", True, f"{buffered} buffered within {PIN_REACH_UM:.0f} um of their pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("config", help="flow config.mk of the level")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="make variable passed to the flow, such as CHANNEL_DIR")
    parser.add_argument("--eco", action="store_true", help="the layout is an ECO, whose spares may be in use")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = flow_settings(arguments.config, arguments.set)
        lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
        _, _, masters = read_lefs(lefs)
        placed = read_def(arguments.def_file)
        if placed["design"] != arguments.level:
            raise CheckError(f"DEF holds {placed['design']}, not {arguments.level}")
        print(f"checking spares of {arguments.def_file}", flush=True)
        clusters = read_clusters(placed)
        check_clusters(report, placed, masters, clusters, not arguments.eco)
        points = cluster_points(placed, masters, clusters)
        # Read the top's units from the config, name after unit and before clock
        units = {}
        config_text = open(arguments.config).read()
        match = re.search(r"^export SPARE_UNITS = ((?:.*\\\n)*.*)$", config_text, re.M)
        if match:
            words = match.group(1).replace("\\\n", " ").split()
            units = {words[index + 1]: words[index] for index in range(0, len(words), 3)}
        if units:
            check_reach(report, placed, masters, points, None)
            check_units(report, placed, masters, points, units)
        else:
            check_reach(report, placed, masters, points, PARTITION_REACH_UM)
        check_unread_inputs(report, placed, masters)
        report.result("cluster count", len(clusters) > 0, f"{len(clusters)} clusters")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot check: {type(error).__name__}: {error}", flush=True)
        return 2
    print(f"spares: {report.failures} checks failed" if report.failures else "spares: PASS", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
