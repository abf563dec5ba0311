# Harz-TSP congestion estimate

source flow/common/open.tcl
source flow/harz_tsp/geometry.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Route the placed top globally, keeping what overflows
set report $::env(REPORTS)/congestion.rpt
global_route -allow_congestion -congestion_report_file $report -verbose

# Count the congested cells of the routing grid at the partitions' pin zones,
# which lie within the keep-out of the spine's centre, and elsewhere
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
puts "congestion: $inside congested routing cells at the partitions' pin zones, $outside elsewhere"
