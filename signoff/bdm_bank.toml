# Bank top sign-off
include = "signoff/bdm_bank.limits.toml"
design = "designs/bdm_bank.json"

[files]
synth = "build/bdm_bank/synth/bdm_bank.v"
def = "build/bdm_bank/final/bdm_bank.def"
gds = "build/bdm_bank/final/bdm_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdm_bank.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bdm_bank.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "bdm_channel"
lef = "build/bdm_channel/views/bdm_channel.lef"
gds = "build/bdm_channel/final/bdm_channel.gds"
lib = { slow = "build/bdm_channel/views/bdm_channel_slow.lib", typical = "build/bdm_channel/views/bdm_channel_typ.lib", fast = "build/bdm_channel/views/bdm_channel_fast.lib" }
report = "build/signoff/bdm_channel/report.json"

# AHB reset, timed on hclk as the AHB system releases it
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"

# Scan ports in mission mode, where scan_en holds them off every path
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"

# Scan chains are stitched in layout, after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement"
