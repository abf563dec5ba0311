# Stage start

puts "== $::env(LEVEL) $::env(STAGE): reading $::env(STAGE_IN)"

# Read the libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Read the design, as a netlist at the first stage and as a database later
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(TOP)
}

# Read constraints and wire models
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(PNR_SETUP)]} {
    source $::env(PNR_SETUP)
}

# Bar the cells that repair must not choose
foreach pattern $::env(DONT_USE) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
