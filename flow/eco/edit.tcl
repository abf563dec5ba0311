# Ramp-table change on the routed partition

source flow/common/open_corners.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Time against the built tree, with the shift paths free for hold
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Take out the fill, so that new cells find room beside the ramp shapers
remove_fillers

# Note each cell's place and each net's pins, to find what changes
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}
lassign [snapshot] start_cells start_nets

# Report the timing before the change, setup with the scan enable held low
source flow/modulator/layers.tcl
estimate_parasitics -global_routing
puts "eco: before the change"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 3

# Open the global routes for an incremental change
global_route -start_incremental

# Read the patch
source $::env(ECO_PATCH)

# Create the new nets
foreach item $eco_nets {
    lassign $item lane name
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Take a spare of the same function where the patch found one, else add a cell
set cell_of [dict create]
set added {}
set spares {}
foreach item $eco_cells {
    lassign $item lane name master spare x y
    if {$spare ne ""} {
        set inst [$block findInst $spare]
        if {$inst eq "NULL"} {
            error "eco: spare $spare not found"
        }
        $inst setDoNotTouch 0
        if {![string match eco_* $name]} {
            $inst rename $name
        }
        lappend spares [list $lane $spare $name]
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added [list $lane $name $master]
    }
    dict set cell_of $name $inst
}

# Find each referenced net before any pin moves
set targets {}
foreach item $eco_connections {
    lassign $item lane name pin reference
    if {[lindex $reference 0] eq "net"} {
        set net [$block findNet [lindex $reference 1]]
    } else {
        set driver [$block findInst [lindex $reference 1]]
        if {$driver eq "NULL"} {
            error "eco: driver [lindex $reference 1] not found"
        }
        set net [[$driver findITerm [lindex $reference 2]] getNet]
    }
    if {$net eq "NULL"} {
        error "eco: no net for $name/$pin"
    }
    lappend targets [list $lane $name $pin $net]
}

# Connect the pins
set reconnected [dict create]
foreach item $targets {
    lassign $item lane name pin net
    if {[dict exists $cell_of $name]} {
        set inst [dict get $cell_of $name]
    } else {
        set inst [$block findInst $name]
        dict set reconnected $name $lane
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Put the new registers on the scan chains
source flow/eco/scan.tcl

# List the gates that the change leaves without a load, round by round,
# since each one frees the gates ahead of it. They stay where they are,
# because every start cell keeps its place (sign-off's [frozen] placement).
# Spares and their ties are dont_touch and are not listed.
set unloaded {}
set unloaded_names {}
while 1 {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $cell_of [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
            || [dict exists $unloaded_names [$inst getName]]} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            incr outputs
            foreach load [$net getITerms] {
                if {$load ne $iterm && ![dict exists $unloaded_names [[$load getInst] getName]]} {
                    set loaded 1
                }
            }
            if {[llength [$net getBTerms]]} {
                set loaded 1
            }
        }
        if {$outputs && !$loaded} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        break
    }
    foreach inst $found {
        dict set unloaded_names [$inst getName] 1
        lappend unloaded [list [$inst getName] [[$inst getMaster] getName]]
    }
}
global_connect
puts "eco: [llength $added] cells added, [llength $spares] spares taken, [dict size $reconnected] cells reconnected,\
    [llength $unloaded] gates left without a load"

# Legalize the new cells with every other cell held where it is
proc legalize {movable} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED LOCKED} && ![dict exists $movable [$inst getName]]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach item $held {
        [lindex $item 0] setPlacementStatus [lindex $item 1]
    }
}
set movable [dict create]
foreach item $added {
    dict set movable [lindex $item 1] 1
}
legalize $movable

# Repair slew, load and fanout that the new loads bring, by buffers alone.
# The start cells are held as they are during repair, because a start cell
# that grows must move and the change keeps every start cell in place. Setup
# and hold are repaired only where they fall below the partition flow's
# margins, since the router's timing repair also resizes cells on paths that
# met. Setup is judged with the scan enable held low, as in the partition
# flow, so that the enable's tree is left as it is.
set frozen {}
foreach inst [$block getInsts] {
    if {![dict exists $cell_of [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
    }
}
repair_design
set_case_analysis 0 [get_ports scan_en]
if {[sta::worst_slack -max] < 0.25} {
    repair_timing -setup -setup_margin 0.25
}
unset_case_analysis [get_ports scan_en]
if {[sta::worst_slack -min] < 0.1} {
    repair_timing -hold -hold_margin 0.1
}
foreach inst $frozen {
    $inst setDoNotTouch 0
}

# Legalize what repair added or resized, the rest held
lassign [snapshot] cells nets
set movable [dict create]
dict for {name cell} $cells {
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
        dict set movable $name 1
    }
}
legalize $movable
check_placement -verbose

# Route again every net whose pins changed or moved
lassign [snapshot] cells nets
set moved [dict create]
dict for {name cell} $cells {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
        dict set moved $name 1
    }
}
set touched {}
dict for {name pins} $nets {
    set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [file dirname $pin]]} {
            set changed 1
        }
    }
    if {$changed} {
        set net [$block findNet $name]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend touched $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
dict for {name pins} $start_nets {
    if {![dict exists $nets $name]} {
        lappend touched $name
    }
}
global_route -end_incremental
puts "eco: [llength $touched] nets to route again"

# List the edits
set report [open $::env(REPORTS)/eco_edit.txt w]
foreach item $added {
    puts $report "added [join $item]"
}
foreach item $spares {
    puts $report "spare [join $item]"
}
foreach item $unloaded {
    puts $report "unloaded [join $item]"
}
dict for {name lane} $reconnected {
    puts $report "reconnected $lane $name"
}
dict for {name cell} $cells {
    if {![dict exists $start_cells $name]} {
        if {![dict exists $cell_of $name]} {
            puts $report "repair_added [lindex $cell 0] $name"
        }
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
        puts $report "resized [lindex [dict get $start_cells $name] 0] [lindex $cell 0] $name"
    }
}
foreach name $touched {
    puts $report "net $name"
}
close $report

# Report both corners on the global routes, with the scan enable held low as
# the functional constraints hold it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $::env(REPORTS)/eco_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 \
        > $::env(REPORTS)/eco_hold_$corner.txt
    puts "eco: $corner corner"
    report_checks -scenes $corner -path_delay min_max -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

source flow/common/save.tcl
