# Scan chain stitching

source [file join [file dirname [info script]] scan_cells.tcl]
set chains $::env(SCAN_CHAINS)

# Keep the handles global as well, since the procedures below read them and a
# flow may source this file inside a procedure of its own
set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::unit [$::block getDbUnitsPerMicron]
set db $::db
set block $::block
set unit $::unit

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# Return the clock net at the root of a net's branch. A gated clock belongs to
# the balanced tree of the clock at its gate's CLK pin, so the trace passes back
# through clock gates. Clock muxes and buffers start branches of their own.
proc clock_root {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL"} {
            break
        }
        set net [pin_net $gate CLK]
    }
    return $net
}

proc inverted {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Collect scan flops and the partitions' scan pins
set flops {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} {
        lappend flops $inst
    } elseif {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
        lappend partitions $inst
    }
}

# Link a flop to the next one where its output feeds that flop's D pin and
# nothing else, on the same clock branch. A synchronizer's first stage is then always
# followed by its second, so no chain ends on it or reads it sideways.
foreach flop $flops {
    set q [pin_net $flop Q]
    if {$q eq "NULL" || [llength [$q getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set other [$load getInst]
    if {$other ne $flop && [[$load getMTerm] getName] eq "D" && [lsearch -exact $flops $other] >= 0
        && [clock_root [pin_net $other CLK]] eq [clock_root [pin_net $flop CLK]]} {
        set next($flop) $other
        set previous($other) $flop
    }
}

# Join linked flops into segments; a ring of links is opened anywhere
set segments {}
foreach flop $flops {
    if {[info exists previous($flop)] || [info exists taken($flop)]} {
        continue
    }
    set segment [list $flop]
    set taken($flop) 1
    while {[info exists next([lindex $segment end])] && ![info exists taken($next([lindex $segment end]))]} {
        set flop $next([lindex $segment end])
        lappend segment $flop
        set taken($flop) 1
    }
    lappend segments $segment
}
foreach flop $flops {
    if {![info exists taken($flop)]} {
        set segment {}
        while {![info exists taken($flop)]} {
            lappend segment $flop
            set taken($flop) 1
            set flop $next($flop)
        }
        lappend segments $segment
    }
}

# Chain the flops inside each segment through their functional links, and
# describe the segment as one chain element
set band 15.12
set elements {}
set gated_segments 0
foreach segment $segments {
    foreach flop [lrange $segment 0 end-1] follower [lrange $segment 1 end] {
        [$follower findITerm SCD] connect [pin_net $flop Q]
    }
    set first [lindex $segment 0]
    set last [lindex $segment end]
    set clock [clock_root [pin_net $first CLK]]
    if {$clock ne [pin_net $first CLK] || $clock ne [pin_net $last CLK]} {
        incr gated_segments
    }
    lassign [location $first] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend elements [list $row $key [dict create input [$first findITerm SCD] output [pin_net $last Q] clock $clock \
        branch [$clock getName] size [llength $segment] names [lmap flop $segment {$flop getName}]]]
}

# Order each clock branch's elements in a serpentine over the rows of bands
set groups {}
foreach element $elements {
    dict lappend groups [dict get [lindex $element 2] branch] $element
}
set branches {}
foreach branch [dict keys $groups] {
    set group {}
    foreach element [lsort -integer -index 0 [lsort -real -index 1 [dict get $groups $branch]]] {
        lappend group [lindex $element 2]
    }
    lappend branches [list [llength $group] $branch $group]
}
set branches [lsort -integer -decreasing -index 0 [lsort -index 1 $branches]]

# Cut the largest branch into pieces and put each other branch between two of
# them, so that a chain passes only between that branch and another. The
# constraints bound those crossings, while two smaller domains may have none.
lassign [lindex $branches 0] size branch pieces
set others [lrange $branches 1 end]
set ordered {}
set parts [expr {[llength $others] + 1}]
for {set index 0} {$index < $parts} {incr index} {
    set first [expr {$index * $size / $parts}]
    set last [expr {($index + 1) * $size / $parts - 1}]
    lappend ordered {*}[lrange $pieces $first $last]
    if {$index < [llength $others]} {
        lappend ordered {*}[lindex $others $index 2]
    }
}

# Split them into chains of nearly equal length
set total [::tcl::mathop::+ {*}[lmap element $ordered {dict get $element size}]]
set chain 0
set count 0
set members [lrepeat $chains {}]
foreach element $ordered {
    if {$count >= ($chain + 1) * $total / double($chains) && $chain < $chains - 1} {
        incr chain
    }
    lset members $chain [concat [lindex $members $chain] [list $element]]
    incr count [dict get $element size]
}

# Chain k runs on through scan chain k of each partition
foreach name [lsort [lmap partition $partitions {$partition getName}]] {
    set partition [$block findInst $name]
    for {set k 0} {$k < $chains} {incr k} {
        set clock [pin_net $partition clk]
        set element [dict create input [$partition findITerm "scan_in\[$k\]"] output [pin_net $partition "scan_out\[$k\]"] \
            clock $clock branch [$partition getName] size 0 names [list [$partition getName]]]
        if {[dict get $element output] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$partition getName]_$k"]
            [$partition findITerm "scan_out\[$k\]"] connect $net
            dict set element output $net
        }
        lset members $k [concat [lindex $members $k] [list $element]]
    }
}

# Put a lockup latch where a chain passes from one clock branch to another.
# It opens while the launching clock is low, which gives the next branch half
# a period of hold margin. Branches on an inverted clock need none.
proc lockup {k index net clock near} {
    set name "scan_lockup_${k}_$index"
    set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] "${name}_tie"]
    set high [odb::dbNet_create $::block "${name}_high"]
    set out [odb::dbNet_create $::block "${name}_q"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm Q] connect $out
    foreach inst [list $latch $tie] {
        $inst setLocation {*}[lmap value $near {expr {int($value * $::unit)}}]
        $inst setPlacementStatus PLACED
    }
    return $out
}

# Stitch each chain from its scan input to its scan output, listing the
# chains for the shift simulation
foreach folder {REPORTS RESULTS_DIR} {
    if {[info exists ::env($folder)]} {
        set report [open $::env($folder)/scan_chains.txt w]
        break
    }
}
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
    set net [core_side_net $block "scan_in\[$k\]"]
    set branch ""
    set clock NULL
    set length 0
    puts $report "chain $k from scan_in\[$k\]"
    foreach element [lindex $members $k] {
        set input [dict get $element input]
        if {$branch ne "" && $branch ne [dict get $element branch] && ![inverted $clock] && ![inverted [dict get $element clock]]} {
            set near [location [$input getInst]]
            set net [lockup $k $lockups $net $clock $near]
            puts $report "  lockup scan_lockup_${k}_$lockups"
            incr lockups
        }
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        foreach name [dict get $element names] {
            puts $report "  $name"
        }
        set net [dict get $element output]
        set clock [dict get $element clock]
        set branch [dict get $element branch]
        incr length [dict get $element size]
    }

    # Drive the scan output through a buffer in place of the RTL's constant,
    # unless the chain's last element drives it already. The buffer drives
    # the wire to the port from wherever the chain ends, so it is a strong
    # one: the metal fill's capacitance on that wire cost a 1x buffer 0.3 ns
    # against the port budget.
    set tail [core_side_net $block "scan_out\[$k\]"]
    if {$tail ne $net} {
        foreach iterm [$tail getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
                    error "scan stitch: [$tail getName] is driven by [$inst getName], not by a constant"
                }
                odb::dbInst_destroy $inst
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_buffer_$k"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tail
        set driver [[lindex [$net getITerms] 0] getInst]
        $buffer setLocation {*}[lmap value [location $driver] {expr {int($value * $unit)}}]
        $buffer setPlacementStatus PLACED
    }
    puts $report "  to scan_out\[$k\]"
    puts "scan stitch: chain $k holds $length flops"
}
close $report
puts "scan stitch: [llength $flops] flops in [llength $segments] segments, $gated_segments of them on gated clocks, $lockups lockup latches"

# Join the new buffers and latches to the supplies
global_connect
