# Channel partition sign-off
include = "signoff/bdm_channel.limits.toml"
design = "designs/bdm_channel.json"

# The kit's extra DRC rules run their latch-up decks on one core each, and at this
# size those took over 95 minutes on layout 11c, so every time-out is doubled
patience = 2

[files]
synth = "build/bdm_channel/synth/bdm_channel.v"
def = "build/bdm_channel/final/bdm_channel.def"
gds = "build/bdm_channel/final/bdm_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdm_channel.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bdm_channel.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# LLR queue SRAM of the top, for the testbench only
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Partition pins, budgets derived in doc/constraints.rst
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10
against = "mean"

# Scan chains are stitched in layout, after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# The RTL check reads the single-bit stage arrays stage_valid[1:9] and
# stage_dir[1:9] as 9-bit vectors with stage 9 in bit 0, and names each bit
# by its place in the vector. Synthesis keeps these flip-flops under their
# stages' names, so pairing by name would match stage k with stage 9 - k.
[[retimed]]
registers = ["u_datapath.stage_valid", "u_datapath.stage_dir"]
reason = "Synthesis keeps all 18 stage flip-flops by name and polarity, but the RTL check names the bits of these ascending arrays in reverse order and would pair the wrong stages. The equivalence check proves the synthesized netlist equal to the RTL, and the sign-off equiv check pairs these flip-flops of the final netlist by name."

# Peak power: four burst intervals of 512 cycles (one rotation of every channel) from
# the first interval with all four channels busy, 15,321 + 2,048 x 7.27 = 30,210 ns.
# The workload is locked and prints only the start of that window.
[power]
from_ns = "peak_from_ns"
to_ns = 30210
