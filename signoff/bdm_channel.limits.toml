# Channel partition (four instances in the bank)
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the planned 17,000

[limits]
ir_drop_pct = 0.5              # partition share of 1.6% at the workload's power (2% at 1.25 x peak)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at the specified 52% routed utilization, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1310000
