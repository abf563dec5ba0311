# Tables of the ramp-table change

# Build for area within the cells' fanout limit
set_max_fanout 8 [current_design]
