# Demodulator bank, top level
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # ceiling: twice the planned 12,000 of its own

[limits]
ir_drop_pct = 1.1              # top share of 1.6% at the workload's power (2% at 1.25 x peak)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Samples, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10
against = "mean"

# LLRs, east edge
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

# AHB-Lite, south edge, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10
against = "mean"

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10
against = "mean"

# Sustained input rate, from the workload run
[[goal]]
figure = "bench_burst_interval_cycles"
max = 520

# Outline from four partitions at 52% routed utilization, about 3:2, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7600000
