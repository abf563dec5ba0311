# Harz-TSP chip sign-off at revision A1
include = ["signoff/harz_tsp.limits.toml", "signoff/bench.toml"]
design = "build/a1/designs/harz_tsp.json"
patience = 3

[files]
synth = "build/a1/harz_tsp/synth.v"
def = "build/a1/harz_tsp/final.def"
gds = "build/a1/harz_tsp/final.gds"

# A1 is made in metal on the chip's signed-off database over the changed
# partition. Spare cells take the new logic, so every cell keeps its place,
# size and base layers, and the ports, pins, outline and clock tree stay as
# they are. The start is the database that the chip's sign-off over the
# changed partition read, as that run wrote it. Sign-off holds the wires of
# each layer named under layers unchanged, so only the supply layers that
# the change leaves alone are named; the change's own wires lie on Metal1 to
# TopMetal1.
[frozen]
start = "build/eco/signoff/harz_tsp/layout/final.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]

# The change's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Views of the kit's cells and pads. The pad ring is laid out on the kit's own
# pad LEF, whose filler cells carry obstructions of their own width, where the
# flow platform's copy gives every filler the 80 um of a pad.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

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
sdc = ["constraints/harz_tsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harz_tsp_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The changed partition, with its own sign-off run, timed with the models
# written from that run's parasitics (make views-partition-lib-eco)
[[macro]]
name = "modulator"
lef = "build/eco/modulator/views/modulator.lef"
gds = "build/eco/modulator/final.gds"
lib = { slow = "build/views/modulator_eco/modulator_slow.lib", typical = "build/views/modulator_eco/modulator_typ.lib", fast = "build/views/modulator_eco/modulator_fast.lib" }
report = "build/eco/signoff/modulator/report.json"

# The divided clock on the gate ahead of the dac_clk pad, whose forwarded copy
# at the port is the specification's dac_clk
[[timing.clock]]
name = "dac_clk_div"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.23]

# Clocks that the specification gives no uncertainty
[[timing.clock]]
name = "bst_clk"
modes = ["func"]
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
uncertainty_ns = [0.05, 0.23]

# The interface's MOSI window, 10 ns either side of each rising SCLK edge
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [10.0, 40.0]

# Ports that the specification leaves to the design
[[timing.port]]
name = ["spi_miso", "scan_out*"]
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10000

# The output pads' own limits lie below the board's 10 pF; their tables reach it
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "the board loads each output pad with 10 pF, beyond the pad's Liberty limit but within its tables"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_burst_rx.write_gray*", "u_burst_rx.read_gray*", "u_burst_rx.overflow_toggle", "u_burst_rx.overflow_seen", "u_burst_rx.frame_toggle",
        "u_spi_slave.request_toggle", "u_spi_slave.answer_toggle"]
reason = "Gray pointers of the burst FIFO, the toggles of the frame, overflow and SPI handshakes, and the overflow acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_burst_rx.g_entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.request_write", "u_spi_slave.request_addr*", "u_spi_slave.request_wdata*", "u_spi_slave.read_data_held*"]
reason = "request and answer data, held until the synchronized toggle has crossed"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_spi_slave.*"]
modes = ["func"]
reason = "SCLK runs only during a transfer, so the SPI logic is reset directly; the host keeps SCLK still while rst_n rises and spi_cs_n falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each clock domain; the registers that drive the SRAM pins have no asynchronous reset and take their reset values at a clock edge, and the burst SRAMs' enables clear from the reset as sampled by sync_2ff_noreset, a synchronizer without a reset, so a reset never changes an SRAM pin between edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode passes the pad reset straight to the registers, past the synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops and lockup latches are put in by the layout flow, which rewires the chains to the scan outputs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock tree branches"
