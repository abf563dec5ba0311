# Harz-TSP chip top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "bst_clk"
modes = ["func"]
period_ns = 38.46

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "dac_i*"
modes = ["func"]
output_ns = [-1.5, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_q*"
modes = ["func"]
output_ns = [-1.5, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_clk"
modes = ["func"]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "bst_data*"
modes = ["func"]
input_ns = [4.0, 30.47]
against = "pin"

[[timing.port]]
name = "bst_valid"
modes = ["func"]
input_ns = [4.0, 30.47]
against = "pin"

[[timing.port]]
name = "bst_frame"
modes = ["func"]
input_ns = [4.0, 30.47]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

[[goal]]
figure = "bench_output_msps"
min = 65.0

# Outline at 63% utilization (top cells and top SRAMs over the core less the
# partition outlines), with the pad ring, bond pads and seal ring outside it
[[goal]]
figure = "die_area_um2"
max = 7300000

# Power of the chip on the sign-off workload, partitions and pads included,
# after power recovery (189.3 mW in release 1.0)
[[goal]]
figure = "power_mw"
max = 175.0
