#!/usr/bin/env python3
# Testbench runs from a design description

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bench_runs.py DESIGN.json OUT_DIR")
    with open(sys.argv[1]) as file:
        design = json.load(file)
    bench = design.get("bench")
    if not bench:
        sys.exit(f"bench_runs: {sys.argv[1]} names no bench")
    out_dir = sys.argv[2]
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    # Write the file list: kit models first, then the RTL and the bench
    lines = ["-nospecify"]
    for name in ("sg13g2_udp.v", "sg13g2_stdcell.v"):
        lines.append("-v " + os.path.join(pdk, "sg13g2_stdcell", "verilog", name))
    sram_models = os.path.join(pdk, "sg13g2_sram", "verilog")
    lines.append("-v " + os.path.join(sram_models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for size in ("256x16", "256x32", "256x48"):
        lines.append("-v " + os.path.join(sram_models, f"RM_IHPSG13_1P_{size}_c2_bm_bist.v"))
    for folder in design.get("inc", []) + bench.get("inc", []):
        lines.append("+incdir+" + folder)
    lines += design["files"] + [f for f in bench["files"] if f not in design["files"]]
    with open(os.path.join(out_dir, "files.f"), "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "top"), "w") as file:
        file.write(bench["top"] + "\n")

    # Write one line a run: its name, then its plusargs with the first clock's period last
    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(out_dir, "runs.txt"), "w") as file:
        for plusargs in bench.get("plusargs") or [""]:
            name = plusargs.replace("+", "").replace(" ", ",").replace("=", "-") or "default"
            file.write(f"{name} {plusargs} +period_ns={period}\n")
    print(f"bench_runs: {len(bench.get('plusargs') or [''])} runs of {bench['top']}")


if __name__ == "__main__":
    main()
