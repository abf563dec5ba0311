# Revision A1 detailed route

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Route the changed nets in detail. Antennas are cured by layer changes
# alone, with no diode, since the change adds no cell; a round of jumpers and
# routing follows while any is left.
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set report $::env(REPORTS)/a1_route_drc.rpt
detailed_route -output_drc $report -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -jumper_only
  detailed_route -output_drc $report -verbose 1
}
if {[llength [$block getInsts]] != $cells} {
  error "a1: routing changed the cell count from $cells to [llength [$block getInsts]]"
}
if {![file exists $report]} {
  error "the router wrote no report of its violations"
}
set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations violations left by the router"
puts "route: [check_antennas] antenna violations"

# Time the routed change on its extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  puts [format "timing: routed, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -corner $corner -path_delay min_max -through [get_nets a1_*] -group_path_count 8 \
    -endpoint_path_count 1 -digits 3 > $::env(REPORTS)/a1_routed_$corner.txt
}

source flow/common/save.tcl
