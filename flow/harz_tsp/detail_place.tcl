# Harz-TSP detailed placement

source flow/common/open.tcl
source flow/harz_tsp/geometry.tcl
source flow/common/scan_cells.tcl

# Add the spare groups ahead of legalization and the clock tree
source flow/harz_tsp/spares.tcl

# Leave the DAC outputs out of placement's timing. Until the tree is built
# their forwarded clock is ideal at the port, without the delay of its own
# output pad, so they read about 1 ns short and the placer would buffer them
# for a miss that the built tree does not have.
set_false_path -to [get_ports {dac_i[*] dac_q[*]}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Repair slew, load and fanout on placement wires. Setup waits for the
# built tree, because a repair here on ideal clocks put in about 3,000
# buffers on paths that met with margin once the clocks were propagated.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(REPORTS)/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.txt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

source flow/common/save.tcl
