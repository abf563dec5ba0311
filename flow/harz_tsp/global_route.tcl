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
set geometry [core_geometry]
lassign [dict get $geometry centre] centre_x centre_y
lassign [dict get $geometry spine] - spine_y0 - spine_y1
set zone [list [expr {$centre_x - $spine_keepout}] $spine_y0 [expr {$centre_x + $spine_keepout}] $spine_y1]
set inside 0
set outside 0
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      if {$x1 > [lindex $zone 0] && $x0 < [lindex $zone 2] && $y1 > [lindex $zone 1] && $y0 < [lindex $zone 3]} {
        incr inside
      } else {
        incr outside
      }
    }
  }
  close $handle
}
puts "route: $inside full routing cells at the partitions' pin zones, $outside elsewhere"

# Stop on any overflow, even where the router finds free tracks beyond the
# adjusted capacity, since detailed routing then crowds those places
if {$inside + $outside} {
  error "global route overflows in [expr {$inside + $outside}] routing cells, $inside at the pin zones"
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
