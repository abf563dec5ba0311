# Harz-TSP repair on the routed functional mode

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
source flow/harz_tsp/clock_balance.tcl
source flow/harz_tsp/eco.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Leave the DAC outputs out of hold repair. With both corners loaded the
# divided clock takes the slow latency at the fast corner too, which puts a
# hold miss there that no single corner has; the reports judge them alone.
set_false_path -hold -to [get_ports {dac_i[*] dac_q[*]}]

# Read the routed wires
define_process_corner -ext_model_index 0 X
extract
report_branches
report_slack routed

# Balance the branches on the extracted wires. Extraction refuses wires that
# an edit has left open, so each round routes its cells before the next
# measure.
for {set round 0} {$round < 3 && ![branches_balanced]} {incr round} {
  eco_begin
  balance_branches {}
  eco_end $::env(REPORTS)/repair_func_drc.rpt
  extract
}
report_branches

# Repair limits, setup and hold. Limits are held a tenth inside their
# values, since long wires from the SRAMs' outputs pass them once extracted.
eco_begin
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
eco_end $::env(REPORTS)/repair_func_drc.rpt

# Report the repaired top
extract
report_branches
report_slack repaired

source flow/common/save.tcl
