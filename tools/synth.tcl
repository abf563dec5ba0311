# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the kit
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the source under its own name and polarity, so that
# the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        read_rtl -parameter $parameter
    }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESET)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
report_results
