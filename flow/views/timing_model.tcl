# Timing model at one corner

set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# Time with the delivered parasitics of this corner
read_spef $::env(SPEF_FILE)
report_checks -path_delay max -format end -digits 3 -group_path_count 3

# Write the model
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(VIEW_FILE)
puts "== views: wrote $::env(VIEW_FILE)"
