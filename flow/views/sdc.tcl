# Constraints of one mode, as read on the routed layout

set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# Write them with every expression and helper resolved, so that the file
# stands without the project's sources
write_sdc -no_timestamp -digits 4 $::env(VIEW_FILE)
puts "== views: wrote $::env(VIEW_FILE)"
