# Harz-TSP top spare cells

# Spare groups stand on a regular grid over every standard-cell region of the
# top, wherever a later metal-only change may need logic. Every data, scan and
# reset input is tied low, so the flops stay in reset. Tie cells serve at most
# eight inputs each, the fanout limit. The gates and ties are dont_touch, so
# that repair leaves them alone; the flops stay free, because a dont_touch flop
# stops the tree builder. The clock tree stage hangs the flops on the ungated
# core_clk register tree.
set spare_group {
    sg13g2_inv_1 1
    sg13g2_inv_4 1
    sg13g2_buf_1 1
    sg13g2_buf_4 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_mux2_1 1
    sg13g2_sdfrbpq_1 1
}
set spare_pitch 280.0
set spare_tie_fanout 8

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find what rows may not hold: macros and partitions with their halos, and
# placement blockages. Legalization treats partial blockages as full, so
# only soft ones stay open.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margins {0 0 0 0}
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lassign $margins left bottom right top
        lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                                [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Cut the rows at the obstacles, leaving the free row pieces
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$ox1 <= $x0 || $ox0 >= $x1} {
                lappend cut $span
                continue
            }
            if {$ox0 > $x0} {
                lappend cut [list $x0 $ox0]
            }
            if {$ox1 < $x1} {
                lappend cut [list $ox1 $x1]
            }
        }
        set spans $cut
    }
    foreach span $spans {
        lassign $span x0 x1
        lappend free [list $x0 $y0 $x1 $y1]
    }
}

# Lay a regular grid of the spare pitch over the core. Each grid point takes
# the nearest free row place within half a pitch, kept clear of the piece's
# ends, and a point that falls within half a pitch of one already taken is
# dropped. Narrow channels then get one group a pitch along their length.
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {$pitch / 2}]
set margin [expr {round(14.0 * $dbu)}]
set core [$block getCoreArea]
set points {}
for {set x [expr {[$core xMin] + $reach}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $reach}]} {$y < [$core yMax]} {incr y $pitch} {
        set best ""
        set best_distance $reach
        foreach piece $free {
            lassign $piece x0 y0 x1 y1
            if {$x1 - $x0 < 2 * $margin} {
                continue
            }
            set px [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
            set py [expr {min(max($y, $y0), $y1)}]
            set distance [expr {max(abs($px - $x), abs($py - $y))}]
            if {$distance <= $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            continue
        }
        set clear 1
        foreach point $points {
            if {max(abs([lindex $point 0] - [lindex $best 0]), abs([lindex $point 1] - [lindex $best 1])) < $reach} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend points $best
        }
    }
}
puts "spares: [llength $free] free row pieces, [llength $points] groups at a pitch of $spare_pitch um"

# Put each group's cells in a block of rows round its point, no wider than
# its region, and let legalization settle them
set clock_net [core_side_net $block core_clk]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set group 0
set cells 0
foreach point $points {
    lassign $point x y
    set name [format "spare_g%02d" $group]
    set spares {}
    foreach {master number} $spare_group {
        set kind [string map {sg13g2_ ""} $master]
        for {set k 0} {$k < $number} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$k]
            lappend spares $inst
        }
    }

    # Tie the inputs low, eight to a tie cell
    set inputs {}
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set k [llength $ties]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie_$k]
        set net [odb::dbNet_create $block ${name}_low_$k]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }

    # Place them in rows of 24 um, centred on the point
    set row_width [expr {round(24.0 * $dbu)}]
    set row_x 0
    set row_index 0
    set placed {}
    foreach inst [concat $spares $ties] {
        set cell_width [[$inst getMaster] getWidth]
        if {$row_x + $cell_width > $row_width && $row_x > 0} {
            set row_x 0
            incr row_index
        }
        lappend placed [list $inst $row_x $row_index]
        incr row_x $cell_width
    }
    set block_height [expr {($row_index + 1) * $row_height}]
    foreach item $placed {
        lassign $item inst offset row_index
        $inst setLocation [expr {$x - $row_width / 2 + $offset}] [expr {$y - $block_height / 2 + $row_index * $row_height}]
        $inst setPlacementStatus PLACED
        if {![string match *sdfrbpq* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "spares: %s of %d cells at (%.1f, %.1f) um" $name [llength $placed] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr cells [llength $placed]
    incr group
}
puts "spares: $group groups, $cells cells with their ties"

# Join the new cells to the supplies
global_connect
