# Modulator partition sign-off
include = ["signoff/modulator.limits.toml", "signoff/bench.toml"]
design = "designs/modulator.json"

[files]
synth = "build/modulator/synth.v"
def = "build/modulator/final.def"
gds = "build/modulator/final.gds"

# Corners; the pads' Liberty models the chip testbench's pad cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/modulator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/modulator_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The top's SRAMs, for the chip testbench
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets: the partition keeps 30% of the period on each side, for every
# placement at the top
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["ctx_data[42]", "ctx_data[43]", "ctx_data[44]", "ctx_data[45]", "ctx_data[46]", "ctx_data[47]", "test_mode"]
reason = "the slot context's bits 47 to 42 are zero by the interface, and the partition has no clock mux or test logic that reads test_mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties the scan outputs low"
