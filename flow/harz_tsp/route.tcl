# Harz-TSP detailed route

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Route in detail and keep the violations left
set report $::env(REPORTS)/route_drc.rpt
detailed_route -output_drc $report -verbose 1
if {![file exists $report]} {
  error "the router wrote no report of its violations"
}
set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations violations left by the router"
check_antennas

source flow/common/save.tcl
