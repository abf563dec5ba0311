# Modulator partition, functional mode

# Core clock
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Functional operation holds the test mode and the scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the partition pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# The top needs 40% of the period between a partition pin and its own
# register in the farthest placement and 30% in that register's logic, so the
# partition keeps 30% on each side and the outside takes 70%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.7 * 7.692}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.7 * 7.692}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
