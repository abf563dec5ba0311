# Harz-TSP hold repair in scan shift

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
source flow/harz_tsp/eco.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Read the routed wires
define_process_corner -ext_model_index 0 X
extract
report_slack routed

# Repair hold on the chains and the ports, which the tester drives at the
# clock's edge
eco_begin
repair_timing -hold -hold_margin $hold_margin
eco_end $::env(REPORTS)/repair_shift_drc.rpt

extract
report_slack repaired

source flow/common/save.tcl
