# Harz-TSP chip, functional mode

set core_period 7.692

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DAC clock, divided by 2 in a register and forwarded through its own pad
# Once the tree is built the divided clock stands on the gate between the
# divider register and the pad (dac_clk_gate, put in by the floorplan), and
# the forwarded clock at the port follows it. The tree builder stops on a
# divided clock at the register's own output, and before the tree the clock
# at the port alone serves.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name dac_clk_div -source [get_ports core_clk] -divide_by 2 [get_pins dac_clk_gate/X]
    create_generated_clock -name dac_clk -source [get_pins dac_clk_gate/X] -combinational [get_ports dac_clk]
    set_clock_uncertainty -setup 0.23 [get_clocks dac_clk_div]
    set_clock_uncertainty -hold 0.05 [get_clocks dac_clk_div]
} else {
    create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 2 [get_ports dac_clk]
}
set_clock_uncertainty -setup 0.23 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dac_clk]

# Burst port clock
create_clock -name bst_clk -period 38.46 [get_ports bst_clk]
set_clock_uncertainty -setup 0.23 [get_clocks bst_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bst_clk]

# SPI clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.23 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# Test controls
# Functional operation holds the test mode and the scan enable low, so the
# test clock muxes pass bst_clk and spi_sclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Pads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [get_ports {dac_i[*] dac_q[*] dac_clk spi_miso scan_out[*]}]

# DAC interface
# The DAC registers load only on the core clock edge at which dac_clk falls,
# half a DAC period before the rising edge that captures them, and the RTL
# asserts it. Moving the hold check's launch edge one core period later drops
# the false check against launches on dac_clk's rising edges.
set_output_delay -clock dac_clk -max 3.0 [get_ports {dac_i[*] dac_q[*]}]
set_output_delay -clock dac_clk -min -1.5 [get_ports {dac_i[*] dac_q[*]}]
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_ports {dac_i[*] dac_q[*]}]

# Burst port
set_input_delay -clock bst_clk -max 30.47 [get_ports {bst_valid bst_frame bst_data[*]}]
set_input_delay -clock bst_clk -min 4.0 [get_ports {bst_valid bst_frame bst_data[*]}]

# SPI port
# MOSI is valid from 10 ns before to 10 ns after each rising SCLK edge, so it
# may change from 10 to 40 ns after the rising edge that precedes it. MISO is
# launched on the falling edge and must be valid 20 ns later, which leaves
# 5 ns before the host's capturing rising edge.
set_input_delay -clock spi_sclk -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 10.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Scan ports
set_input_delay -clock core_clk -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]

# In functional operation the scan outputs show the last register of each
# chain, which nothing samples. The test program compares them only while
# scan_en is 1 (section Test of doc/integration.rst), and the shift mode
# times them at the test clock.
set_output_delay -clock core_clk -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Asynchronous inputs
# rst_n is asserted asynchronously and released through synchronizers, and
# spi_cs_n resets the SPI shift logic directly, so both are bounded rather
# than timed to a clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n spi_cs_n}]
set_false_path -hold -from [get_ports {rst_n spi_cs_n}]

# Clock-domain crossings
# The burst FIFO's Gray pointers and the frame and overflow toggles pass
# through two-stage synchronizers, and the FIFO words are read only after the
# synchronized pointer shows them, so these paths need a bound, not a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks bst_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bst_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks bst_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bst_clk]

# The SPI request and answer toggles pass through synchronizers and their
# data is held until the toggle has crossed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
