# Slack of the nets under study

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier harz_tsp

# Read both levels' parasitics as the flat check does
set partitions {u_mod0 u_mod1 u_mod2 u_mod3}
read_spef $::env(TOP_SPEF)
read_spef $::env(PAD_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
}

# Apply the mode's constraints, uncertainty and derates of the flat check
read_sdc $::env(SDC_FILE)
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_propagated_clock [all_clocks]

# Time the whole chip first, since pin slacks are found only after a full update
puts [format "overblock: whole chip, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the worst setup and hold slack over the leaf pins of each net
proc worst {pins property} {
    set value ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < 1e29 && ($value eq "" || $slack < $value)} {
            set value $slack
        }
    }
    return [expr {$value eq "" ? "none" : [format %.4f $value]}]
}

set input [open $::env(NET_LIST)]
set output [open $::env(SLACK_FILE) w]
set missing 0
foreach line [split [read $input] "\n"] {
    lassign $line level name
    if {$name eq ""} {
        continue
    }
    set pattern [string map {\[ \\\[ \] \\\]} $name]
    set places [expr {$level eq "top" ? [list ""] : [lmap partition $partitions {string cat $partition /}]}]
    foreach place $places {
        set net [get_nets -quiet $place$pattern]
        if {$net eq ""} {
            incr missing
            puts $output "$level $place$name missing"
            continue
        }
        set pins {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical]} {
                lappend pins $pin
            }
        }
        puts $output "$level $place$name [worst $pins slack_max] [worst $pins slack_min]"
    }
}
close $input
close $output
puts "overblock: [expr {$missing ? "$missing nets not found" : "every net found"}], slack in $::env(SLACK_FILE)"
