# Timing with the metal fill

set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set case $::env(FILL_CASE)
set out $::env(REPORT_PREFIX)

set spefs [dict values $::env(SPEFS)]
foreach path [concat $::env(NETLISTS) $spefs $::env(SDC_FILE) $::env(LEF_FILES) $::env(LIB_FILES)] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}

# Link the design; at the chip the partition is a module, so that each
# placement is timed through its own cells
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TOP)

# Read each SPEF under its instance path; the top's have none
foreach {path spef} $::env(SPEFS) {
    puts "fill: $case parasitics [expr {$path eq "-" ? "of the top" : "of $path"}] from $spef"
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Count the loaded nets whose driver has no parasitics
sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set missed 0
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr missed
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin && [get_property $other direction] ne "output"} {
            incr missed
            break
        }
    }
}
puts "fill: $case unannotated loaded nets $missed"

# Hold the port budgets' reference at its latency without the fill. The
# partition's ports are budgeted against that latency, and the fill inside
# the partition does not move the top's registers beyond them.
if {$::env(PINNED_REFERENCE) ne ""} {
    lassign $::env(PINNED_REFERENCE) ::pinned_min ::pinned_max
    proc ::pinned_delay {command args} {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            set args [lreplace $args $at [expr {$at + 1}]]
            set latency [expr {"-min" in $args ? $::pinned_min : $::pinned_max}]
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            lset args end-1 [expr {[lindex $args end-1] + $sign * $latency}]
        }
        uplevel 2 [list ::unpinned_$command {*}$args]
    }
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::unpinned_$command
        proc ::$command {args} "::pinned_delay $command {*}\$args"
    }
}

# Constrain as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_propagated_clock [all_clocks]

# List the clock nets, whose parasitics the third case takes without fill
if {$::env(CLOCK_NETS) ne ""} {
    set file [open $::env(CLOCK_NETS) w]
    foreach net [sta::find_all_clk_nets] {
        if {[catch {get_full_name $net} name]} {
            set name [$net getName]
        }
        puts $file $name
    }
    close $file
}

# Write the budgets' reference pin and its latency, for the runs with fill
if {$::env(REFERENCE_OUT) ne ""} {
    set file [open $::env(REFERENCE_OUT) w]
    if {[info exists ::outside] && [lsearch -exact $::outside -reference_pin] >= 0} {
        set reference [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
        puts $file "[get_full_name $reference] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]"
    }
    close $file
}

# Write the clock arrival at every register, early and late
set file [open ${out}_clock_arrivals.txt w]
foreach pin [all_registers -clock_pins] {
    puts $file "[get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $file

# Worst slack and the worst paths of the check this corner judges
set check [expr {$corner eq "slow" ? "max" : "min"}]
set worst [sta::worst_slack -$check]
puts [format "fill: %s %s %s %s worst %.4f" $case $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst]
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 4 \
    > ${out}_paths.txt
report_checks -path_delay $check -group_path_count 3 -sort_by_slack -digits 4 -fields {cap slew} > ${out}_detail.txt

# List every endpoint near failing with its startpoint
if {$::env(LIST_ENDS) ne ""} {
    set file [open ${out}_ends.txt w]
    foreach end [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
                     -slack_max $::env(LIST_ENDS)] {
        set start [[$end path] start_path]
        puts $file "[get_full_name [$end pin]] [get_full_name [$start pin]] [format %.4f [expr {[$end slack] * 1e9}]]"
    }
    close $file
}

# Slack at the driver of every net, for the nets that lost most
if {$check eq "max"} {
    set file [open ${out}_drivers.txt w]
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set slack [get_property $pin slack_max]
        if {$net ne "" && $slack ne "" && $slack < 1e29} {
            puts $file "[get_full_name $pin] [get_full_name $net] [format %.4f $slack]"
        }
    }
    close $file
}
puts "fill: $case done"
