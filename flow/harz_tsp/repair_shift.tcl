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

# Put a delay cell in front of each partition's scan enable. The partition's
# timing view holds that input looser than the flat path, which reaches the
# scan flops through fast buffers inside the partition, and flat timing
# missed hold there by 0.06 ns at the fast corner.
foreach partition [get_cells u_mod*] {
  set name [get_full_name $partition]
  insert_buffer -buffer_cell $scan_enable_delay_cell -load_pins [get_pins $name/scan_en] \
    -buffer_name ${name}_scan_en_delay -net_name ${name}_scan_en
}

repair_timing -hold -hold_margin $hold_margin
eco_end $::env(REPORTS)/repair_shift_drc.rpt

extract
report_slack repaired

source flow/common/save.tcl
