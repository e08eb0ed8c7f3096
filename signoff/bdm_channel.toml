# Channel partition sign-off
include = "signoff/bdm_channel.limits.toml"
design = "designs/bdm_channel.json"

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

# The datapath's pipeline registers have no reset, so the RTL check can't
# pair them from matching start states. The equivalence tool proves the
# synthesized and the placed netlists equal to the RTL, and the sign-off
# equivalence check proves the final netlist equal to the synthesized one.
[[retimed]]
registers = ["u_datapath.*"]
reason = "pipeline registers without reset, merged and restructured by synthesis; proved equal to the RTL by the equivalence tool (make eqcheck-bdm_channel, make eqcheck-synth-bdm_channel)"

# The kit's extra rules run on one core for most of an hour at this size,
# and a release run of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Peak power: the workload's steady state, whole burst intervals with all four channels busy
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
