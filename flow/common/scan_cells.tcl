# Scan cells and clock gates

# Return the scan flop that replaces a plain flop, or nothing for other cells
proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> kind]} {
        return sg13g2_s$kind
    }
    return ""
}

# Return the net behind a chip pin: the pad's core side where a pad stands at
# the port, else the port's own net
proc core_side_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {[string match sg13g2_IOPad* [$cell getName]]} {
            set pad [$iterm getInst]
            foreach side {p2c c2p} {
                set pin [$pad findITerm $side]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    return [$pin getNet]
                }
            }
        }
    }
    return $net
}

# Return the net in front of a chain of buffers and inverters, with the
# number of inversions on the way
proc net_before_buffers {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
            break
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    list $net $inversions
}

# Return the nets that a net reaches through buffers and inverters, itself too
proc nets_behind_buffers {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                if {$out ne "NULL" && [lsearch -exact $found $out] < 0} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}

# Return the nets in front of a pin, up to depth levels of logic, stopping at
# flip-flops, macros and ports. Buffers and inverters count as no level,
# since synthesis buffers a wide enable in several stages.
proc cone_nets {pin depth} {
    set found {}
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return $found
    }
    lappend found $net
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        set level [expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] ? 0 : 1}]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[cone_nets $input [expr {$depth - $level}]]
            }
        }
    }
    return [lsort -unique $found]
}

# Check the clock gates of a netlist and stop on any fault. The wrapper
# opens a gate in reset as well, so the test enable is held to read scan_en
# within two levels of logic. Synthesis may rebuild a bank's load enable
# inside the load logic, so the gate's enable is held to share inputs with
# each flop's load logic rather than to one net.
proc check_clock_gates {block} {
    set enable [core_side_net $block scan_en]
    set faults {}
    set gates 0
    set flops 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
            continue
        }
        incr gates
        set name [$gate getName]
        if {[lsearch -exact [cone_nets [$gate findITerm SCE] 2] $enable] < 0} {
            lappend faults "$name has a test enable that does not read [$enable getName]"
        }
        lassign [net_before_buffers [[$gate findITerm CLK] getNet]] root inversions
        set source [expr {[llength [$root getBTerms]] ? "port" : ""}]
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(IOPad|mux2_2)} [[[$iterm getInst] getMaster] getName]]} {
                set source cell
            }
        }
        if {$source eq "" || $inversions % 2} {
            lappend faults "$name has its clock on [$root getName], not on a clock port, pad or clock mux"
        }
        lassign [net_before_buffers [[$gate findITerm GATE] getNet]] root inversions
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
        if {$root eq $enable || [string match sg13g2_tie* $driver] || ($driver eq "" && ![llength [$root getBTerms]])} {
            lappend faults "$name has its enable on [$root getName], which is no load enable"
            continue
        }
        set enable_cone [cone_nets [$gate findITerm GATE] 6]
        set bank 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set flop [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
                lappend faults "$name drives [[$iterm getMTerm] getName] of [$flop getName], which is no flip-flop clock pin"
                continue
            }
            incr bank
            set shared 0
            foreach net [cone_nets [$flop findITerm D] 6] {
                if {[lsearch -exact -sorted $enable_cone $net] >= 0} {
                    set shared 1
                    break
                }
            }
            if {!$shared} {
                lappend faults "$name has its enable on [$root getName], which shares no input with the load logic of [$flop getName]"
            }
        }
        if {$bank < 8} {
            puts "clock gates: note: $name clocks $bank flip-flops, fewer than the 8 a bank needs"
        }
        incr flops $bank
    }
    foreach fault $faults {
        puts "clock gates: $fault"
    }
    if {[llength $faults]} {
        error "clock gates: [llength $faults] faults in $gates gates"
    }
    puts "clock gates: $gates gates clock $flops flip-flops, each with a test enable from [$enable getName] and an enable that its bank's load logic shares"
}

# Check that scan_en reaches the test enable logic of every clock gate
# through its buffer tree, and print the tree's size and largest fanout
proc check_test_enables {block} {
    set enable [core_side_net $block scan_en]
    set nets [nets_behind_buffers $enable]
    set fanout 0
    set loads 0
    foreach net $nets {
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
                if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                    incr loads
                }
            }
        }
        set fanout [expr {max($fanout, $count)}]
    }
    set gates 0
    set faults {}
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
            continue
        }
        incr gates
        set reached 0
        foreach net [cone_nets [$gate findITerm SCE] 2] {
            if {[lsearch -exact $nets $net] >= 0} {
                set reached 1
            }
        }
        if {!$reached} {
            lappend faults "[$gate getName] has a test enable that its buffer tree does not reach"
        }
    }
    foreach fault $faults {
        puts "scan enable: $fault"
    }
    if {[llength $faults]} {
        error "scan enable: [llength $faults] of $gates clock gates off the scan enable"
    }
    puts "scan enable: [expr {[llength $nets] - 1}] buffers drive $loads pins, fanout at most $fanout, the test enables of $gates clock gates among them"
}

# Return the clock gates of the block
proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            lappend gates $inst
        }
    }
    return $gates
}

# Return the input pins on a gate's clock net with their places in microns
proc gated_sinks {gate} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    }
    return $sinks
}

# Return {x0 y0 x1 y1} around a list of sinks
proc sink_box {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Cut a list of sinks into parts no wider than limit microns, each of at
# least least sinks, by halving along the longer side
proc split_sinks {sinks limit least} {
    lassign [sink_box $sinks] x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) <= $limit || [llength $sinks] < 2 * $least} {
        return [list $sinks]
    }
    set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $least] \
        [split_sinks [lrange $sorted $half end] $limit $least]
}

# Move an instance to the middle of its sinks
proc place_at_sinks {inst sinks} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x * $unit - [$master getWidth] / 2)}] [expr {int($y * $unit - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Copy each gate whose bank is spread wider than limit microns, with the
# same clock, enable and test enable, and move each part of the bank to a
# gated net of its own. Where halves is 1 (the partition's two lanes), such a
# bank is cut first between the halves of the core. Every gate is then placed
# in the middle of its part, where its own small tree starts.
proc split_clock_gates {limit least halves} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]
    set copies 0
    foreach gate [clock_gates] {
        set sinks [gated_sinks $gate]
        if {![llength $sinks]} {
            error "clock gates: [$gate getName] drives no sink"
        }
        lassign [sink_box $sinks] x0 y0 x1 y1
        set lower [lmap sink $sinks {expr {[lindex $sink 2] < $middle ? $sink : [continue]}}]
        set upper [lmap sink $sinks {expr {[lindex $sink 2] >= $middle ? $sink : [continue]}}]
        if {max($x1 - $x0, $y1 - $y0) > $limit && $halves && [llength $lower] >= $least && [llength $upper] >= $least} {
            set parts [concat [split_sinks $lower $limit $least] [split_sinks $upper $limit $least]]
        } else {
            set parts [split_sinks $sinks $limit $least]
        }
        place_at_sinks $gate [lindex $parts 0]
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set name "[$gate getName]_copy_$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gate getName]_gclk_$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at_sinks $copy $part
            incr copies
        }
        puts [format "clock gates: %s, %d sinks over %.0f x %.0f um, %d part%s" [$gate getName] [llength $sinks] \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}] [llength $parts] [expr {[llength $parts] > 1 ? "s" : ""}]]
    }
    puts "clock gates: [llength [clock_gates]] gates after $copies copies"
}

# Print each gate's sinks, span and distance from their middle
proc report_clock_gates {} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0.0
    foreach gate [clock_gates] {
        set sinks [gated_sinks $gate]
        lassign [sink_box $sinks] x0 y0 x1 y1
        set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
        set box [$gate getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $unit - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $unit - $y)}]
        set worst [expr {max($worst, $distance)}]
        puts [format "clock gates: %-52s %3d sinks over %4.0f x %4.0f um, %5.1f um from their middle" \
            [$gate getName] [llength $sinks] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $distance]
    }
    puts [format "clock gates: %d gates, at most %.1f um from the middle of their sinks" [llength [clock_gates]] $worst]
}
