# Port nets of the pad ring

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]

proc touching {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

proc pin_layers {iterm} {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc spef_name {name} {
    string map {. \\. / \\/} $name
}

# Write the nets between the chip's ports and their pads. The port's pin is
# drawn on the bond pad, and the bond pad abuts the pad cell's pin, so these
# nets have no wire for extraction to find. Each is written here once the
# layout shows that the three shapes touch and that the net has no wire. The
# port joins each of the two pins through one square of the bond pad's metal
# on the port's layer. No capacitance is written, because the bond pad's
# plate belongs to its own cell, as the pad cell's metal does.
set spef [open $::env(PAD_SPEF) w]
puts $spef "*SPEF \"ieee 1481-1999\""
puts $spef "*DESIGN \"[$block getName]\""
puts $spef "*DATE \"[clock format [clock seconds]]\""
puts $spef "*VENDOR \"Harz-TSP\""
puts $spef "*PROGRAM \"flow/checks/pad_nets.tcl\""
puts $spef "*VERSION \"1\""
puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $spef "*DIVIDER /"
puts $spef "*DELIMITER :"
puts $spef "*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 NS"
puts $spef "*C_UNIT 1 PF"
puts $spef "*R_UNIT 1 OHM"
puts $spef "*L_UNIT 1 HENRY\n"

set written 0
set wired 0
set failed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]

    # Leave nets with wires to the extraction of the top
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
        incr wired
        continue
    }

    # Find the pad cell and the bond pad on the net
    set pads {}
    set bonds {}
    set others {}
    foreach iterm [$net getITerms] {
        set type [[[$iterm getInst] getMaster] getType]
        if {[string match PAD* $type]} {
            lappend pads $iterm
        } elseif {$type eq "COVER"} {
            lappend bonds $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[llength $pads] != 1 || [llength $bonds] != 1 || [llength $others] || [llength [$net getBTerms]] != 1} {
        puts "pad nets: FAIL $name has no wire, but holds [llength $pads] pad pins, [llength $bonds] bond pads and [llength $others] other pins"
        incr failed
        continue
    }
    set pad [lindex $pads 0]
    set bond [lindex $bonds 0]

    # Check that the port lies on the bond pad and the bond pad abuts the pad's pin
    set bond_box [$bond getBBox]
    set bond_layers [pin_layers $bond]
    set on_bond 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] in $bond_layers && [touching $box $bond_box]} {
                set on_bond 1
                set ohms [$layer getResistance]
            }
        }
    }
    set shared [lmap layer [pin_layers $pad] {expr {$layer in $bond_layers ? $layer : [continue]}}]
    set abutting [expr {[llength $shared] && [touching $bond_box [$pad getBBox]]}]
    if {!$on_bond || !$abutting} {
        puts "pad nets: FAIL $name has no wire, and its port on the bond pad $on_bond, bond pad abutting the pad pin $abutting"
        incr failed
        continue
    }

    # Write the net with the port joined to both pins
    set port_name [spef_name $name]
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "O" : "I"}]
    set pins [lmap iterm [list $pad $bond] {string cat [spef_name [[$iterm getInst] getName]] : [[$iterm getMTerm] getName]}]
    puts $spef "*D_NET $port_name 0"
    puts $spef "*CONN"
    puts $spef "*P $port_name $direction"
    puts $spef "*I [lindex $pins 0] B"
    puts $spef "*I [lindex $pins 1] I"
    puts $spef "*RES"
    puts $spef "1 $port_name [lindex $pins 0] $ohms"
    puts $spef "2 $port_name [lindex $pins 1] $ohms"
    puts $spef "*END\n"
    incr written
}
close $spef

puts "pad nets: $written port nets abut their pads with no wire, $wired have wires and are extracted with the top"
if {$failed} {
    puts "pad nets: FAIL $failed port nets without wires are not joined by abutment"
    exit 1
}
