# Stage start with slow and fast corners

puts "== $::env(LEVEL) $::env(STAGE): reading $::env(STAGE_IN) at the slow and fast corners"

# Read both corners' libraries ahead of the database
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)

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
