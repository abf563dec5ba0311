# Modulator fill and final database

source flow/common/open.tcl

# Fill the rows with plain fill cells
# Decap cells are left out because they break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Check placement, wiring and antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/final_antenna.rpt
detailed_route -check_only -output_drc $::env(REPORTS)/final_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

source flow/common/save.tcl
