# Modulator spare cells

# A group of spare gates and flops beside each ramp shaper serves a later
# metal change of its table selection. Every data input is tied low. The
# flops are clocked, so that the tree builder takes them as sinks and timing
# sees no unclocked register, and are left free, because a dont_touch flop
# stops the tree builder. The gates and their tie cells are dont_touch.
set spare_gates {
    sg13g2_inv_2 2
    sg13g2_buf_2 2
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_xor2_1 2
    sg13g2_mux2_1 4
}
set spare_flops {sg13g2_dfrbpq_1 4}
set spare_pitch 6.0

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Find the ramp shapers by their cells' names
set shapers {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.u_ramp\.} [$inst getName] -> lane]} {
        dict lappend shapers $lane $inst
    }
}
if {![dict size $shapers]} {
    error "spares: no ramp shaper found"
}

# Tie each data input of a new cell low through a tie cell of its own, and
# put its clock pin on the clock net
set clock_net [[$block findBTerm clk] getNet]
proc tie_inputs {block inst name clock_net} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $net
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    return $tie
}

# Place each group around the centre of its ramp shaper
dict for {lane cells} $shapers {
    set x 0.0
    set y 0.0
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set x [expr {$x / [llength $cells]}]
    set y [expr {$y / [llength $cells]}]

    set index 0
    foreach {master number} [concat $spare_gates $spare_flops] {
        for {set k 0} {$k < $number} {incr k} {
            set kind [string map {sg13g2_ ""} $master]
            set name spare_lane${lane}_${kind}_$k
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set tie [tie_inputs $block $inst $name $clock_net]
            set column [expr {$index % 6}]
            set row [expr {$index / 6}]
            set place_x [expr {int($x + ($column - 3) * $spare_pitch * $unit)}]
            set place_y [expr {int($y + ($row - 3) * $spare_pitch * $unit)}]
            foreach cell [list $inst $tie] {
                $cell setLocation $place_x $place_y
                $cell setPlacementStatus PLACED
            }
            if {![string match *dfrbp* $master]} {
                $inst setDoNotTouch 1
                $tie setDoNotTouch 1
            }
            incr index
        }
    }
    puts [format "spares: %d cells beside the ramp shaper of lane %s at (%.1f, %.1f) um" \
        $index $lane [expr {$x / $unit}] [expr {$y / $unit}]]
}

# Join the new cells to the supplies
global_connect
