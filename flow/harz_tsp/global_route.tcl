# Harz-TSP global route

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Free the trunk's nets, so that the router may cure their antennas
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 0
  }
}

# Route globally
set report $::env(REPORTS)/global_route_congestion.rpt
file delete $report
global_route -congestion_report_file $report -verbose

# Report the routing cells that are full at the partitions' pin zones
set counts [count_congestion $report]
set inside [dict get $counts zones]
set outside [expr {[dict get $counts srams] + [dict get $counts elsewhere]}]
puts "route: $inside full routing cells at the partitions' pin zones, [dict get $counts srams] beside the SRAMs, [dict get $counts elsewhere] elsewhere"

# Stop on any congested routing cell at the pin zones. Elsewhere a cell over
# the adjusted capacity is reported but let through: global_route itself
# stops where the tracks run out, and the adjustment only keeps room for
# the detailed router's detours.
if {$inside} {
  error "global route congested in $inside routing cells at the pin zones"
}

# Report timing on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "timing: %s setup WNS %.3f TNS %.3f, hold WNS %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin 30
check_antennas
check_placement -verbose

# Fill the rows before detailed routing
filler_placement $filler_cells
global_connect
check_placement -verbose

source flow/common/save.tcl
