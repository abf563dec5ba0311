# Modulator timing of the routed layout

source flow/common/open.tcl
source flow/modulator/sram_clock.tcl
set block [ord::get_db_block]
set name final_$::env(MODE)_$::env(CORNER)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS)/final_$::env(CORNER).spef
read_spef $::env(REPORTS)/final_$::env(CORNER).spef

# Read the constraints of this mode with the tree built
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report paths and limits
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/${name}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(REPORTS)/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS)/${name}_electrical.txt
check_setup -verbose > $::env(REPORTS)/${name}_check_setup.txt

# Report the paths out of and into each SRAM
set srams [get_cells -filter "is_memory"]
report_checks -path_delay max -from $srams -group_path_count 2 -digits 3 > $::env(REPORTS)/${name}_sram.txt
report_checks -path_delay max -to $srams -group_path_count 2 -digits 3 >> $::env(REPORTS)/${name}_sram.txt
report_checks -path_delay min -to $srams -group_path_count 2 -digits 3 >> $::env(REPORTS)/${name}_sram.txt
set sram_read [get_property [lindex [find_timing_paths -path_delay max -from $srams] 0] slack]
set sram_hold [get_property [lindex [find_timing_paths -path_delay min -to $srams] 0] slack]
set sram_lead 1e9
foreach sram [$block getInsts] {
    if {[[$sram getMaster] isBlock]} {
        set sram_lead [expr {min($sram_lead, [sram_clock_lead $sram])}]
    }
}

# Measure the slew at every pin of the clock network
set worst 0.0
set worst_pin ""
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}

# Summarize
set summary [open $::env(REPORTS)/$name.txt w]
foreach line [list \
    "mode $::env(MODE), corner $::env(CORNER)" \
    "setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns" \
    "hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns" \
    "SRAM read setup [format %.3f $sram_read] ns, SRAM input hold [format %.3f $sram_hold] ns" \
    "SRAM clock ahead of its read-data flops by [format %.3f $sram_lead] ns at least" \
    "clock network slew [format %.1f [expr {$worst * 1000}]] ps at $worst_pin ($count pins)"] {
    puts "timing: $line"
    puts $summary $line
}
close $summary
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
