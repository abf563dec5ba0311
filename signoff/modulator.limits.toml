# Harz-TSP modulator partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# Outline at 62% utilization (cells and SRAMs over the core)
[[goal]]
figure = "die_area_um2"
max = 695000

# Power on the sign-off workload, after power recovery (25.53 mW in release 1.0)
[[goal]]
figure = "power_mw"
max = 22.0
