# Modulator scan flops

source flow/common/open.tcl

# Swap the flops before the power grid exists, since the swap fails on a
# database that holds the grid
source flow/common/scan_swap.tcl

source flow/common/save.tcl
