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

# Find the flip-flops behind clock gates, through the gates' own trees
set gated_flops {}
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend gated_flops [$inst getName]
        }
    }
}

# Report each clock gate's enable and test enable checks, and the worst
# path into a gated flop
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
set gate_report $::env(REPORTS)/${name}_clock_gates.txt
close [open $gate_report w]
set gate_slack [dict create GATE_max 1e30 GATE_min 1e30 SCE_max 1e30 SCE_min 1e30]
foreach gate $gates {
    foreach pin {GATE SCE} {
        set pin_name [get_full_name $gate]/$pin
        report_checks -to [get_pins $pin_name] -path_delay min_max -digits 3 >> $gate_report
        foreach side {max min} {
            set slack [get_property [get_pins $pin_name] slack_$side]
            if {$slack ne "" && $slack < [dict get $gate_slack ${pin}_$side]} {
                dict set gate_slack ${pin}_$side $slack
            }
        }
    }
}
proc shown {value} {
    expr {$value >= 1e29 ? "none" : [format "%.3f ns" $value]}
}
if {[llength $gated_flops]} {
    report_checks -to [get_pins [lmap flop $gated_flops {string cat $flop /D}]] -path_delay min_max \
        -format full_clock_expanded -digits 3 >> $gate_report
}

# Keep the slack with the derates, then measure the clock arrival at every
# flip-flop, those behind gates too, with the derates at 1 as the skew limit
# is judged
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
}
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]

# Summarize
set summary [open $::env(REPORTS)/$name.txt w]
foreach line [list \
    "mode $::env(MODE), corner $::env(CORNER)" \
    "setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns" \
    "hold WNS [format %.3f $hold_wns] ns, TNS [format %.3f $hold_tns] ns" \
    "SRAM read setup [format %.3f $sram_read] ns, SRAM input hold [format %.3f $sram_hold] ns" \
    "SRAM clock ahead of its read-data flops by [format %.3f $sram_lead] ns at least" \
    "clock network slew [format %.1f [expr {$worst * 1000}]] ps at $worst_pin ($count pins)" \
    "clock at the flip-flops from [format %.3f $earliest] to [format %.3f $latest] ns, skew [format %.3f [expr {$latest - $earliest}]] ns, [llength $gated_flops] of them behind clock gates" \
    "clock gates [llength $gates]: enable setup [shown [dict get $gate_slack GATE_max]], hold [shown [dict get $gate_slack GATE_min]]; test enable setup [shown [dict get $gate_slack SCE_max]], hold [shown [dict get $gate_slack SCE_min]]"] {
    puts "timing: $line"
    puts $summary $line
}
close $summary
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
