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

# Check that legalization kept each spare group together, within a span
# that still serves a fix at one place on the 280 um grid
set spare_span 80.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_boxes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      dict set spare_boxes $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      dict set spare_boxes $group [list $x $y $x $y]
    }
  }
}
set spread {}
dict for {group box} $spare_boxes {
  lassign $box x0 y0 x1 y1
  set width [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  puts [format "spares: %s legalized at (%.1f, %.1f) um, %.1f x %.1f um" $group [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] $width $height]
  if {$width > $spare_span || $height > $spare_span} {
    lappend spread $group
  }
}
if {[llength $spread]} {
  error "spares: groups spread over more than $spare_span um: $spread"
}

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
