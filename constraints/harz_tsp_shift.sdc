# Harz-TSP chip, scan shift mode

set test_period 50.0

# Test clock
create_clock -name core_clk -period $test_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls
# The test mode is held high, so the test clock muxes put every register on
# core_clk. The scan enable is left free so that both shift and capture paths
# are timed.
set_case_analysis 1 [get_ports test_mode]

# Pads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets
# Every register runs on core_clk, so the functional ports are timed to it too.
set inputs [get_ports {scan_en scan_in[*] bst_valid bst_frame bst_data[*] spi_mosi}]
set_input_delay -clock core_clk -max [expr {0.4 * $test_period}] $inputs
set_input_delay -clock core_clk -min 0.0 $inputs
set_output_delay -clock core_clk -max [expr {0.4 * $test_period}] [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# The MISO register is a scan flop of the SPI domain and launches on the
# falling edge, so in shift it shows chain contents half a period before the
# tester's strobe, which its pad alone (5 ns into 10 pF) does not meet. The
# tester masks MISO during shift and compares only the scan outputs, as the
# section Test of doc/integration.rst requires of the test program.
set_false_path -to [get_ports spi_miso]

# Reset
# In test mode rst_n reaches the registers' resets directly, past the
# synchronizers, so it is bounded rather than timed to the clock, and its
# removal is not checked. The test program changes it at least 15 ns from a
# rising edge (section Test of doc/integration.rst), which the scan shift
# bench asserts. The input delay names the test clock that the
# tester drives it from. Without a clock the partitions' rst_n pins, which
# the partition's timing views check against clk, have no clocked arrival in
# this mode and count as unconstrained. The delay is 0 because the bound is
# counted from the tester's edge.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
