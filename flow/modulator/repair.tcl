# Modulator repair after the clock tree

source flow/common/open_corners.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable, which the functional constraints hold low, so that
# hold repair also sees the shift paths and the enable gets a buffer tree
unset_case_analysis [get_ports scan_en]

# Buffer the ports, which sign-off asks for at every port that switches
buffer_ports

# Repair slew, load and fanout, then setup, then hold
# Setup is repaired to a margin of 0.25 ns, because the metal fill, which
# sign-off's extraction does not see, costs the partition's paths up to
# 0.1 ns and the chip's clock branches into it up to 0.27 ns. The scan enable
# is held low for it, so that the enable's tree keeps the buffers that
# repair_design gave it. Hold is repaired to a margin of 0.1 ns with the
# enable free, because paths into the SRAMs lose about 30 ps of it to
# sign-off's extraction at minimum RC.
estimate_parasitics -placement
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.25
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1

# Legalize
detailed_placement
check_placement -verbose

# Check the scan enable's tree, which reaches every clock gate
source flow/common/scan_cells.tcl
check_test_enables [ord::get_db_block]

# Report both corners with the scan enable held low, as the functional
# constraints hold it; the shift constraints time it at the test clock
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $::env(REPORTS)/repair_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 3 \
        > $::env(REPORTS)/repair_hold_$corner.txt
    puts "repair: $corner corner"
    report_checks -scenes $corner -path_delay min_max -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

source flow/common/save.tcl
