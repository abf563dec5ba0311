# Harz-TSP detailed placement

source flow/common/open.tcl
source flow/harz_tsp/geometry.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Repair slew, load and fanout, then setup, on placement wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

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
