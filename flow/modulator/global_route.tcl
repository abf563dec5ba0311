# Modulator global route

source flow/common/open_corners.tcl

# Time the ports against the built tree, and the shift paths for hold
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Route globally
source flow/modulator/layers.tcl
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on the global routes and route the changed nets again, setup with
# the scan enable held low as after the tree
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.25
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Repair antennas and route the diodes' nets again
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
check_antennas
check_placement -verbose

# Report both corners with the scan enable held low, as the functional
# constraints hold it; the shift constraints time it at the test clock
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $::env(REPORTS)/global_route_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 3 \
        > $::env(REPORTS)/global_route_hold_$corner.txt
    puts "global route: $corner corner"
    report_checks -scenes $corner -path_delay min_max -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

source flow/common/save.tcl
