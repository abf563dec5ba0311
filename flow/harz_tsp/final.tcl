# Harz-TSP final database

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check the routed layout
check_placement -verbose
check_antennas
report_design_area

# Count the signal wire
set length 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set length [expr {$length + [[$net getWire] getLength]}]
  }
}
puts [format "final: %.0f um of signal wire" [expr {$length / double([$block getDbUnitsPerMicron])}]]

source flow/common/save.tcl
