# Flat timing of the chip

set stage $::env(FLAT_STAGE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set suffix ${mode}_$corner
set failed {}
set waived {}

# Read the pending misses of the project's own checks
set pending [dict create]
foreach path {signoff/pending tb/pending} {
    if {![file exists $path]} {
        continue
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set words [regexp -inline -all {\S+} $line]
        set key [lindex $words 0]
        if {$key eq "" || [string index $key 0] eq "#" || [string first : $key] >= 0} {
            continue
        }
        dict set pending $key [string trim [join [lrange $words 1 end]] " |#"]
    }
    close $file
}

proc verdict {key passed text} {
    global pending failed waived
    if {$passed} {
        puts "PASS $key  $text"
    } elseif {[dict exists $pending $key]} {
        puts "FAIL $key  $text  (pending: [dict get $pending $key])"
        lappend waived $key
    } else {
        puts "FAIL $key  $text"
        lappend failed $key
    }
}

puts "flat: $stage netlists, $mode mode, $corner corner"
puts "flat: top $::env(TOP_NETLIST)"
puts "flat: partition $::env(PARTITION_NETLIST)"
foreach path [concat $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(SDC_FILE) $::env(LEF_FILES) $::env(LIB_FILES)] {
    if {![file exists $path]} {
        verdict flat_timing_inputs_$suffix 0 "missing $path"
        exit 1
    }
}

# Link the top with the partition as a module, so that all four copies are
# timed through their own cells
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier harz_tsp

set partitions {u_mod0 u_mod1 u_mod2 u_mod3}
foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
        verdict flat_timing_inputs_$suffix 0 "$partition is not linked to the partition netlist"
        exit 1
    }
}

# Read the extracted wires of each level; each partition copy has its own
# annotation under its instance path
if {$stage eq "final"} {
    foreach path [list $::env(TOP_SPEF) $::env(PAD_SPEF) $::env(PARTITION_SPEF)] {
        if {![file exists $path]} {
            verdict flat_timing_parasitics_$suffix 0 "missing $path"
            exit 1
        }
    }
    puts "flat: parasitics of the top from $::env(TOP_SPEF)"
    read_spef $::env(TOP_SPEF)

    # Read the port nets that abut their pads with no wire, as the layout
    # check in pad_nets.tcl has written them
    set handle [open $::env(PAD_SPEF)]
    set pad_nets [regexp -all -line {^\*D_NET } [read $handle]]
    close $handle
    puts "flat: $pad_nets port nets without wires from $::env(PAD_SPEF)"
    read_spef $::env(PAD_SPEF)
    foreach partition $partitions {
        puts "flat: parasitics of $partition from $::env(PARTITION_SPEF)"
        read_spef -path $partition $::env(PARTITION_SPEF)
    }

    # Count the drivers of loaded nets that the parasitics miss; spare
    # cells drive nothing and need none
    sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    set missed {}
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend missed $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
            if {$other ne $pin && [get_property $other direction] ne "output"} {
                lappend missed $name
                break
            }
        }
    }
    verdict flat_timing_parasitics_$suffix [expr {[llength $missed] == 0}] \
        [expr {[llength $missed] ? "[llength $missed] loaded nets without parasitics, such as the one driven by [lindex $missed 0]" : "every loaded net has parasitics, $pad_nets port nets by abutment"}]
} else {
    puts "flat: parasitics are not read, so wires count as nothing, and clocks are ideal because no tree is built yet"
}

# Read the mode's constraints with the specification's uncertainty and
# derates; the clock tree is built only in the final netlists
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $::env(SDC_FILE)
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
}

# Report the worst paths of the whole chip
set report $::env(REPORT_DIR)/flat_${stage}_$suffix.txt
proc note {text} {
    set file [open $::report a]
    puts $file $text
    close $file
}
close [open $report w]
note "Flat timing, $stage netlists, $mode mode, $corner corner\n"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 -format full_clock_expanded >> $report
set chip_setup [sta::worst_slack -max]
set chip_hold [sta::worst_slack -min]
puts [format "flat: whole chip, worst setup %.3f ns, worst hold %.3f ns" $chip_setup $chip_hold]

# Give the leaf pins beyond a partition pin: inside for an input, outside
# for an output. A net between two partitions leads on into the other one's
# input. Cells without timing arcs, such as antenna diodes, are passed over,
# because they end no path.
proc timed_leaves {net from} {
    set leaves {}
    foreach other [get_pins -quiet -of_objects $net] {
        set name [get_full_name $other]
        if {$name eq $from} {
            continue
        }
        if {[get_property $other is_hierarchical]} {
            set inner [get_nets -quiet $name]
            if {[get_property $other direction] eq "input" && $inner ne ""} {
                lappend leaves {*}[timed_leaves $inner $name]
            }
        } elseif {[llength [get_timing_edges -of_objects [get_cells -of_objects $other]]]} {
            lappend leaves $other
        }
    }
    return $leaves
}

proc beyond {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
        return {}
    }
    return [timed_leaves $net $name]
}

# Print a slack with three decimals, or none where no path was timed
proc shown_slack {value} {
    if {$value eq "" || $value >= 1e29} {
        return none
    }
    return [format %.3f $value]
}

# Collect the worst slack through every partition pin, by port, in each placement
set required [dict create func {bw_ ctx_ smp_ rst_n} shift {bw_ ctx_ smp_ rst_n scan_}]
set worst_setup 1e30
set worst_hold 1e30
set setup_where ""
set hold_where ""
set untimed {}
note "\nPartition ports: worst setup and hold slack (ns) through each port, in each placement. Untimed bits have\nlogic beyond the pin but no timed path; open bits have nothing connected on the far side.\n"
note [format "%-8s %-12s %-6s %5s %10s %10s %8s %8s" instance port dir bits setup hold untimed open]
foreach partition $partitions {
    set ports [dict create]
    set directions [dict create]
    foreach pin [get_pins $partition/*] {
        set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $partition/] end] ""]
        if {$port in {clk test_mode}} {
            continue
        }
        dict set directions $port [get_property $pin direction]
        set setup 1e30
        set hold 1e30
        set leaves [beyond $pin]
        foreach leaf $leaves {
            set value [get_property $leaf slack_max]
            if {$value ne "" && $value < $setup} {
                set setup $value
            }
            set value [get_property $leaf slack_min]
            if {$value ne "" && $value < $hold} {
                set hold $value
            }
        }
        dict lappend ports $port [list [get_full_name $pin] $setup $hold [llength $leaves]]
    }
    foreach port [lsort [dict keys $ports]] {
        set port_setup 1e30
        set port_hold 1e30
        set port_untimed 0
        set port_open 0
        foreach bit [dict get $ports $port] {
            lassign $bit name setup hold leaves
            if {$leaves == 0} {
                incr port_open
            } elseif {$setup >= 1e29 && $hold >= 1e29} {
                incr port_untimed
                set needed 0
                foreach prefix [dict get $required $mode] {
                    if {[string match $prefix* $port]} {
                        set needed 1
                    }
                }
                if {$needed} {
                    lappend untimed $name
                }
            }
            if {$setup < $port_setup} {
                set port_setup $setup
            }
            if {$hold < $port_hold} {
                set port_hold $hold
            }
            if {$setup < $worst_setup} {
                set worst_setup $setup
                set setup_where $name
            }
            if {$hold < $worst_hold} {
                set worst_hold $hold
                set hold_where $name
            }
        }
        set shown [lmap value [list $port_setup $port_hold] {shown_slack $value}]
        set direction [dict get $directions $port]
        note [format "%-8s %-12s %-6s %5d %10s %10s %8d %8d" $partition $port $direction \
            [llength [dict get $ports $port]] {*}$shown $port_untimed $port_open]
        puts [format "flat: %s %-11s setup %8s ns, hold %8s ns, %s" $partition $port {*}$shown $direction]
    }
}

# Time the lockup latches of the scan chains in shift, on both sides. The
# partitions' scan pins are judged above through the flops beyond them.
if {$mode eq "shift"} {
    note "\nLockup latches: worst setup and hold slack (ns) into the latch and from it\n"
    note [format "%-20s %10s %10s %10s %10s" latch "in setup" "in hold" "out setup" "out hold"]
    set latches 0
    set partition_untimed [llength $untimed]
    foreach data [all_registers -level_sensitive -data_pins] {
        if {[get_property $data lib_pin_name] ne "D"} {
            continue
        }
        set latch [get_cells -of_objects $data]
        set output [get_pins [get_full_name $latch]/Q]
        set figures [list [get_property $data slack_max] [get_property $data slack_min]]
        foreach property {slack_max slack_min} {
            set worst ""
            foreach leaf [beyond $output] {
                set value [get_property $leaf $property]
                if {$value ne "" && ($worst eq "" || $value < $worst)} {
                    set worst $value
                }
            }
            lappend figures $worst
        }
        set shown [lmap value $figures {shown_slack $value}]
        note [format "%-20s %10s %10s %10s %10s" [get_full_name $latch] {*}$shown]
        foreach value $figures side {D D Q Q} {
            set pin [get_full_name $latch]/$side
            if {($value eq "" || $value >= 1e29) && $pin ni $untimed} {
                lappend untimed $pin
            }
        }
        incr latches
    }
    puts "flat: $latches lockup latches, [expr {[llength $untimed] - $partition_untimed}] of their pins without a timed path"
}

# Show the worst sample bus and context load paths in full
foreach pattern {smp_* ctx_load} {
    set pins [get_pins [lmap partition $partitions {string cat $partition / $pattern}]]
    note "\nWorst setup and hold through $pattern of every placement"
    report_checks -through $pins -path_delay max -digits 3 -format full_clock_expanded >> $report
    report_checks -through $pins -path_delay min -digits 3 -format full_clock_expanded >> $report
}

# Judge setup and hold
set setup_text [format "whole chip %.3f ns; partition ports %.3f ns at %s" $chip_setup $worst_setup $setup_where]
set hold_text [format "whole chip %.3f ns; partition ports %.3f ns at %s" $chip_hold $worst_hold $hold_where]
verdict flat_timing_setup_$suffix [expr {$chip_setup >= 0 && $worst_setup >= 0}] $setup_text
verdict flat_timing_hold_$suffix [expr {$chip_hold >= 0 && $worst_hold >= 0}] $hold_text
verdict flat_timing_untimed_$suffix [expr {[llength $untimed] == 0}] \
    [expr {[llength $untimed] ? "[llength $untimed] partition or lockup latch pins without a timed path, such as [lindex $untimed 0]" : "every partition port of the mode[expr {$mode eq "shift" ? " and every lockup latch" : ""}] has a timed path"}]

# Measure the core clock at every register and SRAM of both levels. Derates
# are set to 1 here, because the limits are for the tree itself and the
# derates would add a tenth of the insertion to the skew.
if {$stage ne "final"} {
    set_propagated_clock [all_clocks]
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay

# Sort the clock pins on core_clk into flip-flops, SRAMs and latches.
# Registers are kept by the clocks that reach them, since all_registers
# -clock also returns other clocks' registers.
proc core_clock_pins {pins} {
    set kept {}
    foreach pin $pins {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"core_clk" in $clocks} {
            lappend kept $pin
        }
    }
    return $kept
}
set flops {}
set srams {}
set latches {}
foreach pin [core_clock_pins [all_registers -edge_triggered -clock core_clk -clock_pins]] {
    set edge_triggered([get_full_name $pin]) 1
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend srams $pin
    } else {
        lappend flops $pin
    }
}
foreach pin [core_clock_pins [all_registers -clock core_clk -clock_pins]] {
    if {![info exists edge_triggered([get_full_name $pin])]} {
        lappend latches $pin
    }
}
if {![llength $flops]} {
    verdict flat_timing_insertion_$suffix 0 "no flip-flop on core_clk"
    exit 1
}

# Give the earliest and latest clock arrival over a set of pins. Each pin
# counts with the transition that the rising edge at the pad causes, which
# is the earlier of the two where the tree inverts the clock.
proc clock_spread {pins} {
    global suffix
    set earliest 1e30
    set latest -1e30
    set earliest_pin ""
    set latest_pin ""
    foreach pin $pins {
        set arrivals {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set value [get_property $pin $property]
            if {$value eq ""} {
                verdict flat_timing_insertion_$suffix 0 "no clock arrival at [get_full_name $pin]"
                exit 1
            }
            lappend arrivals $value
        }
        lassign $arrivals late_rise late_fall early_rise early_fall
        set late [expr {min($late_rise, $late_fall)}]
        set early [expr {min($early_rise, $early_fall)}]
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
    }
    return [list $earliest $earliest_pin $latest $latest_pin]
}

# Judge the insertion over the registers and the skew over the flip-flops.
# The lockup latches sit between branches of the tree to absorb skew in
# shift and count for the insertion only. The SRAM clock pins are left out
# of both, since their branches are built early on purpose.
set registers [concat $flops $latches]
lassign [clock_spread $registers] earliest earliest_pin latest latest_pin
puts [format "flat: %d register clock pins on core_clk (%d of flip-flops), clock arrival %.3f to %.3f ns" \
    [llength $registers] [llength $flops] $earliest $latest]
lassign [clock_spread $flops] flop_earliest flop_earliest_pin flop_latest flop_latest_pin
set skew [expr {$flop_latest - $flop_earliest}]
note [format "\nCore clock: insertion %.3f ns at %s; flip-flops from %.3f ns at %s to %.3f ns at %s, skew %.3f ns" \
    $latest $latest_pin $flop_earliest $flop_earliest_pin $flop_latest $flop_latest_pin $skew]
set tree_note [expr {$stage eq "final" ? "" : "; no clock tree is built in the placed netlists"}]
verdict flat_timing_insertion_$suffix [expr {$stage eq "final" && $latest <= 6.0}] \
    [format "%.3f ns at %s, limit 6.0 ns%s" $latest $latest_pin $tree_note]
set skew_text [format "%.3f ns over the flip-flops of both levels, %.3f ns at %s to %.3f ns at %s" \
    $skew $flop_earliest $flop_earliest_pin $flop_latest $flop_latest_pin]

# Judge the skew in both modes. In shift the test clock muxes put the burst
# and SPI registers on core_clk as well, and they count too.
verdict flat_timing_skew_$suffix [expr {$stage eq "final" && $skew <= 0.7}] "$skew_text, limit 0.7 ns$tree_note"

# Report the clock gates' own clock pins, which sit above their banks in the
# tree and so arrive early on purpose
set gate_pins {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gate_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
}
if {[llength $gate_pins]} {
    lassign [clock_spread $gate_pins] first first_pin last last_pin
    set line [format "%d clock gates, clock pins from %.3f ns at %s to %.3f ns at %s" \
        [llength $gate_pins] $first $first_pin $last $last_pin]
    puts "flat: $line, not judged"
    note "Core clock: $line"
}

# Report the skew with the SRAM clock pins, and with the lockup latches as
# well, for the record only. Each SRAM's clock is built ahead of its
# read-data flops so that the read fits the period.
set spreads [list "the flip-flops and [llength $srams] SRAM clock pins" [concat $flops $srams]]
if {[llength $latches]} {
    lappend spreads "the flip-flops, [llength $srams] SRAM clock pins and [llength $latches] lockup latches" \
        [concat $flops $srams $latches]
}
foreach {text pins} $spreads {
    lassign [clock_spread $pins] first first_pin last last_pin
    set line [format "%.3f ns over %s, %.3f ns at %s to %.3f ns at %s" \
        [expr {$last - $first}] $text $first $first_pin $last $last_pin]
    puts "flat: skew $line, not judged"
    note "Core clock: skew $line"
}

# List the arrival at each SRAM and lockup latch
note "\nClock arrival (ns) at the SRAM and lockup latch clock pins\n"
note [format "%-48s %8s" pin arrival]
foreach pin [concat $srams $latches] {
    lassign [clock_spread [list $pin]] arrival
    note [format "%-48s %8.3f" [get_full_name $pin] $arrival]
}

puts "flat: report $report"

if {[llength $failed]} {
    puts "flat timing $suffix: FAIL ($failed)"
    exit 1
}
puts "flat timing $suffix: PASS[expr {[llength $waived] ? " with pending misses ($waived)" : ""}]"
