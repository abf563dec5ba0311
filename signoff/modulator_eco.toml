# Modulator partition sign-off after the ramp-table change
include = ["signoff/modulator.limits.toml", "signoff/bench.toml"]
design = "build/eco/designs/modulator.json"

[files]
synth = "build/eco/modulator/synth.v"
def = "build/eco/modulator/final.def"
gds = "build/eco/modulator/final.gds"

# The change is made on the signed-off database. Every start cell keeps its
# place and size. The change's cells are added beside the ramp shapers and
# its fanout buffers along the nets they drive, and the pins, the ports and
# the outline stay as they are. The start is the database that the
# partition's own sign-off read, as that run wrote it.
[frozen]
start = "build/signoff/modulator/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["spare_lane*_dfrbpq_*"]
reason = "the spare flops beside each ramp shaper become the change's new registers and take their names"

# The change's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 500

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
