# Modulator detailed route

source flow/common/open.tcl

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route in detail on the guides of the global route
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Check antennas and wiring
check_antennas -report_file $::env(REPORTS)/route_antenna.rpt
detailed_route -check_only -output_drc $::env(REPORTS)/route_drc.rpt

source flow/common/save.tcl
