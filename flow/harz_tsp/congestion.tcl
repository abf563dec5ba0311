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
set counts [count_congestion $report]
set inside [dict get $counts zones]
set outside [expr {[dict get $counts srams] + [dict get $counts elsewhere]}]
puts "congestion: $inside congested routing cells at the partitions' pin zones, [dict get $counts srams] beside the SRAMs, [dict get $counts elsewhere] elsewhere"

# Report the SRAM read paths and the context loads on the global routes,
# with the clocks still ideal
estimate_parasitics -global_routing
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $partition_master} {
    lappend clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
set groups [list "SRAM reads" [list -from $clock_pins] \
                 "ctx_load" [list -to [get_pins u_mod*/ctx_load]] \
                 "partition inputs" [list -to [get_pins {u_mod*/ctx_* u_mod*/bw_*}]] \
                 "partition outputs" [list -from [get_pins {u_mod*/smp_*}]]]
foreach {name options} $groups {
  set path [lindex [find_timing_paths {*}$options -path_delay max -group_path_count 1] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "congestion: %s setup slack %.3f ns (%s to %s)" $name [get_property $path slack] $start $end]
}
