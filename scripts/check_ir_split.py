#!/usr/bin/env python3
# IR-drop split between the levels

import json
import sys

# Percent of the supply at the workload's power
PARTITION_LIMIT = 0.5
TOP_LIMIT = 1.1
TOTAL_LIMIT = 1.6


def read_drop(path):
    """Return the run's ir_drop_pct, or a reason why there is none."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return None, f"{path} can't be read ({error})"
    figures = dict(report.get("checks", {}).get("ir", {}).get("figures", {}))
    figures.update(report.get("figures", {}))
    value = figures.get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        return None, f"{path} has no figure ir_drop_pct"
    return float(value), None


def main():
    if len(sys.argv) != 3:
        print("usage: check_ir_split.py PARTITION_REPORT TOP_REPORT")
        print("IR SPLIT FAIL: wrong arguments")
        return 1

    # Read both levels
    drops = {}
    faults = []
    for level, path, limit in (("partition", sys.argv[1], PARTITION_LIMIT), ("top", sys.argv[2], TOP_LIMIT)):
        drop, problem = read_drop(path)
        if problem:
            print(f"ir split: {problem}")
            faults.append(f"{level} figure missing")
            continue
        drops[level] = drop
        verdict = "within" if drop <= limit else "above"
        print(f"ir split: {level} drop {drop:.3f}% {verdict} its share of {limit}% ({path})")
        if drop > limit:
            faults.append(f"{level} {drop:.3f}% > {limit}%")

    # Add the levels
    if len(drops) == 2:
        total = drops["partition"] + drops["top"]
        verdict = "within" if total <= TOTAL_LIMIT else "above"
        print(f"ir split: sum {total:.3f}% {verdict} the limit of {TOTAL_LIMIT}%")
        if total > TOTAL_LIMIT:
            faults.append(f"sum {total:.3f}% > {TOTAL_LIMIT}%")

    if faults:
        print("IR SPLIT FAIL: " + ", ".join(faults))
        return 1
    print(f"IR SPLIT PASS: partition {drops['partition']:.3f}%, top {drops['top']:.3f}%, "
          f"sum {drops['partition'] + drops['top']:.3f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
