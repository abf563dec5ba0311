# Output pad timing of the chip

set stage $::env(PADS_STAGE)
set label $::env(PADS_LABEL)
puts "pads: $label, $stage"

foreach path [concat $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) \
                  $::env(SDC_FILE) $::env(LEF_FILES) $::env(LIB_FILES)] {
    if {![file exists $path]} {
        puts "pads: FAIL missing $path"
        exit 1
    }
}

# Link the top with the partition netlist, as the flat timing does
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier harz_tsp

# Read sign-off's parasitics of both levels
read_spef $::env(TOP_SPEF)
foreach partition {u_mod0 u_mod1 u_mod2 u_mod3} {
    read_spef -path $partition $::env(PARTITION_SPEF)
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Find the output pads
set pads {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "sg13g2_IOPadOut16mA"} {
        lappend pads $cell
    }
}
if {[llength $pads] == 0} {
    puts "pads: FAIL no sg13g2_IOPadOut16mA in the netlist"
    exit 1
}
puts "pads: [llength $pads] output pads"

proc pad_port {cell} {
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/pad]]
    foreach port [get_ports -quiet [get_full_name $net]] {
        return [get_full_name $port]
    }
    return ""
}

# Write the input slew and the table delay of every pad
if {$stage eq "slews"} {
    set file [open $::env(PADS_OUT) w]
    puts $file "instance\tport\tslew_rise\tslew_fall\ttable_rise\ttable_fall"
    foreach cell $pads {
        set name [get_full_name $cell]
        set input [get_pins $name/c2p]
        set edge [get_timing_edges -from $input -to [get_pins $name/pad]]
        set values [list $name [pad_port $cell]]
        foreach property {slew_max_rise slew_max_fall} {
            lappend values [get_property $input $property]
        }
        foreach property {delay_max_rise delay_max_fall} {
            lappend values [lindex [get_property $edge $property] 0]
        }
        puts $file [join $values "\t"]
    }
    close $file
    puts "pads: slews written to $::env(PADS_OUT)"
    exit 0
}

# Judge every output port that the mode constrains
set ports {}
foreach cell $pads {
    set port [pad_port $cell]
    if {$port ne ""} {
        lappend ports $port
    }
}

proc slacks {file source case} {
    global ports label
    foreach port $ports {
        set handle [get_ports $port]
        set setup [get_property $handle slack_max]
        set hold [get_property $handle slack_min]
        if {$setup eq "" || $setup >= 1e29} {
            continue
        }
        puts $file [join [list $label $case $source $port $setup $hold] "\t"]
    }
}

set file [open $::env(PADS_OUT) w]
puts $file "run\tcase\tdelays\tport\tsetup\thold"
set report $::env(PADS_REPORT)
set detail [open $report w]
close $detail

proc paths {title} {
    global report
    set detail [open $report a]
    puts $detail "\n$title\n"
    close $detail
    foreach pattern {dac_* spi_miso scan_out*} {
        set targets [get_ports -quiet $pattern]
        if {[llength $targets]} {
            report_checks -to $targets -path_delay min_max -digits 3 -format full_clock_expanded >> $report
        }
    }
}

# Find the format register of revision A1
set format ""
if {[info exists ::env(FORMAT_PIN)] && $::env(FORMAT_PIN) ne ""} {
    set format [get_pins -quiet $::env(FORMAT_PIN)]
    if {$format eq ""} {
        puts "pads: FAIL no format register pin $::env(FORMAT_PIN)"
        exit 1
    }
}

# Time each output format of revision A1 alone
proc formats {file source} {
    global format
    if {$format eq ""} {
        return
    }
    foreach value {0 1} {
        set_case_analysis $value $format
        slacks $file $source format_$value
        unset_case_analysis $format
    }
}

# Report the ports with the tables, then with the simulated pad delays
slacks $file tables all
formats $file tables
paths "With the Liberty tables"

set delays [open $::env(PADS_DELAYS)]
gets $delays
set annotated 0
while {[gets $delays line] >= 0} {
    lassign [split $line "\t"] instance rise fall
    set from [get_pins -quiet $instance/c2p]
    set to [get_pins -quiet $instance/pad]
    if {$from eq "" || $to eq ""} {
        puts "pads: FAIL no pad $instance in the netlist"
        exit 1
    }
    set_assigned_delay -cell -from $from -to $to -rise $rise
    set_assigned_delay -cell -from $from -to $to -fall $fall
    incr annotated
}
close $delays
if {$annotated != [llength $pads]} {
    puts "pads: FAIL $annotated simulated delays for [llength $pads] output pads"
    exit 1
}
puts "pads: $annotated pad arcs annotated with the simulated delays"
slacks $file simulation all
formats $file simulation
paths "With the simulated pad delays"
close $file
puts "pads: slacks written to $::env(PADS_OUT)"
