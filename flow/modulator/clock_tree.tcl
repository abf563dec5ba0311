# Modulator clock tree

source flow/common/open.tcl
source flow/modulator/sram_clock.tcl
source flow/common/scan_cells.tcl
set block [ord::get_db_block]

# Add the spare cells before the tree, which then clocks the spare flops
source flow/modulator/spares.tcl
detailed_placement

# Take the SRAM clock pins off the clock net. The tree builder would give
# them a macro branch of their own, balanced apart from the registers, and
# they are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm A_CLK] disconnect
    }
}

# Copy the clock gates of spread banks and put each gate in the middle of
# its bank. A bank wider than 300 um gets a gate for each part rather than a
# long branch. Below that a copy costs more than it saves, since its clock
# pin switches every cycle: copies from 150 um on added 0.16 mW to the
# partition on the workload and took nothing off the skew.
split_clock_gates 300.0 8 1
detailed_placement
report_clock_gates

# Build the tree
# The kit's Liberty sets a fanout limit of 8 on every pin, clock pins too,
# so leaf clusters hold 8 sinks at most. The skew is bounded, because the
# tree builder otherwise spends skew on timing. The leaves are buf_2 and the
# slew aim is 0.15 ns at the slow corner, about 0.11 ns at typical, which
# takes a fifth off the tree's power against buf_4 leaves at 0.12 ns.
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list $clock_cells -sink_clustering_buffer sg13g2_buf_2 \
    -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.15
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on the register tree through a buffer of its own,
# driven from the net two levels above the leaves that clock its read-data
# flops, so that the macro is clocked about a buffer delay ahead of those
# flops and never after them
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the net that drives the cell in front of a net of the tree. Above a
# clock gate that is the net at its clock pin, so an SRAM is never gated.
proc net_above {net} {
    set inst [[driver_of $net] getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        return [[$inst findITerm CLK] getNet]
    }
    return [[$inst findITerm A] getNet]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set unit [$block getDbUnitsPerMicron]
set halo 20.0
foreach sram $srams {
    set leaves {}
    foreach inst [read_flops $sram] {
        set net [[$inst findITerm CLK] getNet]
        if {[lsearch -exact $leaves $net] < 0} {
            lappend leaves $net
        }
    }
    set parents {}
    foreach leaf $leaves {
        set parent [net_above [net_above $leaf]]
        if {[lsearch -exact $parents $parent] < 0} {
            lappend parents $parent
        }
    }
    set target [lindex [lsort -command {apply {{a b} {expr {[load_count $a] - [load_count $b]}}}} $parents] 0]
    if {[load_count $target] >= 8} {
        error "clock tree: [$target getName] has no room for the clock buffer of [$sram getName]"
    }

    # Place the buffer just outside the halo, on the side of the macro's pins
    set clock_pin [$sram findITerm A_CLK]
    $clock_pin connect $target
    set pin_box [$clock_pin getBBox]
    set sram_box [$sram getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $unit}]
    if {$y > ([$sram_box yMin] + [$sram_box yMax]) / 2.0 / $unit} {
        set y [expr {[$sram_box yMax] / double($unit) + $halo + 2.0}]
    } else {
        set y [expr {[$sram_box yMin] / double($unit) - $halo - 2.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$sram getName]/A_CLK"] \
        -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
    puts "clock tree: [$sram getName] on [$target getName] through a buffer at ([format %.1f $x], [format %.1f $y])"
}
detailed_placement

# Check that each SRAM is clocked no later than its read-data flops
estimate_parasitics -placement
foreach sram $srams {
    set lead [sram_clock_lead $sram]
    if {$lead < 0} {
        error "clock tree: [$sram getName] is clocked [format %.3f [expr {-$lead}]] ns after its read-data flops"
    }
}

# Report the tree at the slow corner
report_clock_skew -digits 3
report_clock_min_period
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns

source flow/common/save.tcl
