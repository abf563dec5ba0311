# Flow gate

set level $::env(LEVEL)
set mode $::env(MODE)
set routed $::env(ROUTED)
set failures 0

# Read the open items
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend pending [lindex [split $line] 0]
    }
    close $handle
}

proc listed {key} {
    foreach pattern $::pending {
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

proc verdict {key ok text} {
    if {$ok} {
        puts "gate: PASS $key $text"
    } elseif {[listed $key]} {
        puts "gate: OPEN $key $text (listed in signoff/pending)"
    } else {
        puts "gate: FAIL $key $text"
        incr ::failures
    }
}

# Read one corner; sign-off times each corner in a session of its own
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Extract first and read the constraints after the tree, so that port delays
# follow the extracted clock arrival; the make rule fails on any object that
# the constraints miss
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS)/gate_$corner.spef
    read_spef $::env(REPORTS)/gate_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}

# Look for unconstrained endpoints and clocking faults
set setup_file $::env(REPORTS)/gate_check_setup_${mode}_$corner.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_file
set handle [open $setup_file]
set setup_log [read $handle]
close $handle

# Take out a forwarded clock's own output port, which carries a generated
# clock and no data
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
# Return the path delay bound on the worst path into a pin, or nothing. The
# clock gates' test enables on the SPI clock are reached only from spi_cs_n
# and rst_n, which the constraints bound with set_max_delay rather than a
# clock, and check_setup lists such pins as unconstrained.
proc bounding_delay {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        return ""
    }
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF" || ![string is double $slack] || $slack > 1e20} {
        return ""
    }
    return [format "required %.3f ns, slack %.3f ns" [get_property $path required] $slack]
}

set setup_lines 0
set listing 0
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoint} $line -> verb count]} {
        set listing 1
        continue
    }
    if {[string match "Warning:*" $line]} {
        set listing 0
        incr setup_lines
        puts "gate: $line"
        continue
    }
    set name [string trim $line]
    if {$listing && $name ne "" && ![string match {\[*} $name]} {
        set bound [bounding_delay $name]
        if {$name in $clock_ports} {
            puts "gate: $name is a forwarded clock, not an unconstrained endpoint"
        } elseif {$bound ne ""} {
            puts "gate: $name is bounded by set_max_delay from an asynchronous input ($bound), not an unconstrained endpoint"
        } else {
            puts "gate: unconstrained endpoint $name"
            incr setup_lines
        }
    }
}
verdict "gate_${level}_constrained_$mode" [expr {$setup_lines == 0}] "check_setup warnings and unconstrained endpoints: $setup_lines"

# Check macros: placed, inside the die, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set placed [$inst isPlaced]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {!($placed && $inside && $on_grid)} {
        puts "gate: macro [$inst getName] placed $placed inside $inside on grid $on_grid"
        incr bad_macros
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            puts "gate: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr bad_macros
        }
    }
}
verdict "gate_${level}_macros" [expr {$bad_macros == 0}] "[llength $macros] macros, $bad_macros illegal"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open_supplies < 10} {
                puts "gate: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_supplies
        }
    }
}
verdict "gate_${level}_grid" [expr {$open_supplies == 0}] "$open_supplies supply pins unconnected"

# Check routing: every signal net with two or more pins has wires
if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2 && [$net getWire] eq "NULL"} {
            if {$unrouted < 10} {
                puts "gate: unrouted net [$net getName]"
            }
            incr unrouted
        }
    }
    verdict "gate_${level}_unrouted" [expr {$unrouted == 0}] "$unrouted unrouted nets"
    set violations -1
    if {[info exists ::env(DRC_REPORT)] && [file exists $::env(DRC_REPORT)]} {
        set handle [open $::env(DRC_REPORT)]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    verdict "gate_${level}_router_violations" [expr {$violations == 0}] "router violations: $violations"
}

# Check slack; hold only once the clock tree is built
set setup [worst_slack -max]
verdict "$level:slack:setup/$mode/$corner" [expr {$setup >= 0}] [format "worst setup slack %.3f ns" $setup]
if {$setup < 0} {
    report_checks -path_delay max -digits 3
}
if {$routed} {
    set hold [worst_slack -min]
    verdict "$level:slack:hold/$mode/$corner" [expr {$hold >= 0}] [format "worst hold slack %.3f ns" $hold]
    if {$hold < 0} {
        report_checks -path_delay min -digits 3
    }
}

if {$failures} {
    puts "gate: $level $mode $corner: $failures failures"
    exit 1
}
puts "gate: $level $mode $corner: passed"
