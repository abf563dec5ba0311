# Change's registers on the scan chains

# Each new register is a spare plain flop. A multiplexer in front of its D
# pin, selected by the scan enable, makes it a scan cell, and it is spliced
# into the chain just ahead of the nearest ramp-shaper scan flop of its lane
# on the same clock, so that every register of the partition stays on a
# chain. A flop behind a clock gate is no anchor for a register on the free
# clock, because the chain would then pass between clock branches with no
# lockup latch.
set chain_lines {}
set handle [open $::env(ECO_SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
    lappend chain_lines $line
}
close $handle
set on_chain [dict create]
foreach line $chain_lines {
    if {[string match "  *" $line] && ![string match "  to *" $line] && ![string match "  lockup *" $line]} {
        dict set on_chain [string trim $line] 1
    }
}

# Find the port or clock gate behind a clock pin, past the tree's buffers
# and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return "net [$net getName]"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
            return "cell [$inst getName]"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "open"
}

# Collect the new registers of each lane
set lane_registers [dict create]
foreach item $eco_cells {
    lassign $item lane name master spare x y
    if {[string match sg13g2_df* $master]} {
        dict lappend lane_registers $lane [dict get $cell_of $name]
    }
}

set scan_inserted {}
dict for {lane registers} $lane_registers {
    set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]

    # Find the nearest ramp-shaper scan flop of the lane that is on a chain
    # and on the new registers' clock
    set root [clock_root [[lindex $registers 0] findITerm CLK]]
    foreach register $registers {
        if {[clock_root [$register findITerm CLK]] ne $root} {
            error "eco: the new registers of lane $lane are not on one clock"
        }
    }
    lassign [[lindex $registers 0] getLocation] reference_x reference_y
    set anchor NULL
    set best 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.u_ramp\.} $name -> owner] || $owner != $lane
            || ![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![dict exists $on_chain $name]
            || [clock_root [$inst findITerm CLK]] ne $root} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
        if {$anchor eq "NULL" || $distance < $best} {
            set anchor $inst
            set best $distance
        }
    }
    if {$anchor eq "NULL"} {
        error "eco: no ramp-shaper scan flop of lane $lane is on a chain and on $root"
    }
    set enable [[$anchor findITerm SCE] getNet]
    set previous [[$anchor findITerm SCD] getNet]
    if {$enable eq "NULL" || $previous eq "NULL"} {
        error "eco: scan pins of [$anchor getName] are not connected"
    }

    # Put a multiplexer in front of each register and chain them
    set index 0
    foreach register $registers {
        set name eco_lane${lane}_scan_mux$index
        set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] $name]
        $mux setLocation {*}[$register getLocation]
        $mux setPlacementStatus PLACED
        set data [[$register findITerm D] getNet]
        [$register findITerm D] disconnect
        set selected [odb::dbNet_create $block eco_lane${lane}_scan_d$index]
        [$mux findITerm A0] connect $data
        [$mux findITerm A1] connect $previous
        [$mux findITerm S] connect $enable
        [$mux findITerm X] connect $selected
        [$register findITerm D] connect $selected
        lappend added [list $lane $name sg13g2_mux2_1]
        dict set cell_of $name $mux
        set previous [[$register findITerm Q] getNet]
        incr index
    }
    [$anchor findITerm SCD] disconnect
    [$anchor findITerm SCD] connect $previous
    dict set reconnected [$anchor getName] $lane
    lappend scan_inserted [list [$anchor getName] [lmap register $registers {$register getName}]]
    puts "eco: lane $lane, [llength $registers] registers on $root put on the chain ahead of [$anchor getName]"
}

# Write the chains with the new registers in their places
set handle [open $::env(REPORTS)/scan_chains.txt w]
foreach line $chain_lines {
    foreach item $scan_inserted {
        lassign $item anchor names
        if {[string trim $line] eq $anchor} {
            foreach name $names {
                puts $handle "  $name"
            }
        }
    }
    puts $handle $line
}
close $handle
