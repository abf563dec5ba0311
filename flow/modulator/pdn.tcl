# Modulator power grid

source flow/common/open.tcl

# Connect supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails joined straight to TopMetal1 straps, which are the
# partition's supply pins for the top's TopMetal2 grid. The Metal5 straps run
# parallel to the rails, so they sit in the middle of a row, clear of the
# rails' via stacks, and join the rails only through TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 30.24 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the macros' Metal4 supply pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [lsearch -exact $srams $master] < 0} {
        lappend srams $master
    }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source flow/common/save.tcl
