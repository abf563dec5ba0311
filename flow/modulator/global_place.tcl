# Modulator global placement

source flow/common/open.tcl

# Spread the cells for timing, leaving room for the scan flops' wiring and
# the buffers that repair adds
set density 0.62
global_placement -timing_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/common/save.tcl
