# Modulator views for the top

source flow/common/open.tcl

# Extract the routed wires and time them with the tree built
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS)/views_$::env(CORNER).spef
read_spef $::env(REPORTS)/views_$::env(CORNER).spef
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name modulator_$::env(CORNER) -cell_name modulator $::env(STAGE_OUT)_$::env(CORNER).lib

# Block Metal1 to Metal5 over the whole partition in the abstract, which its
# own wires fill. Leave a band 2 um deep open along the pin zone on the pin
# layers, so that the top can reach the pins.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set zone [$die xMax]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set zone [expr {min($zone, [$box xMin])}]
        }
    }
}
set zone [expr {$zone - 2 * $unit}]
set band [expr {[$die yMax] - 2 * $unit}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$name in {Metal2 Metal4}} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $band
        odb::dbObstruction_create $block $layer [$die xMin] $band $zone [$die yMax]
    } else {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
# Block TopMetal1 between the partition's own supply straps too, which run
# the full height of the die, so that the top routes no wire over the
# partition where neither level's extraction would see the other's metal
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set straps {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $tm1 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set left [$die xMin]
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_x0 strap_x1
    if {$strap_x0 > $left} {
        odb::dbObstruction_create $block $tm1 $left [$die yMin] $strap_x0 [$die yMax]
    }
    set left [expr {max($left, $strap_x1)}]
}
if {$left < [$die xMax]} {
    odb::dbObstruction_create $block $tm1 $left [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_factor 1 $::env(STAGE_OUT).lef
