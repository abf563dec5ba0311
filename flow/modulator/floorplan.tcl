# Modulator floorplan

source flow/common/open.tcl
source flow/common/scan_cells.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Check the clock gates of the netlist
check_clock_gates $block

# Sum cell and SRAM area, counting each flop at the size of its scan twin
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan [$db findMaster $twin]
        set area [expr {double([$scan getWidth]) * [$scan getHeight] / $unit / $unit}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Keep the core of release 1.0, which was sized for 62% utilization once
# routed, because the top's floorplan and the partition's pins are fixed to
# it. The clock tree, port buffers and timing repair add about 7% to the cell
# area of the scan netlist.
set growth 1.07
set site_width 0.48
set row_height 3.78
set core_width 927.84
set core_height 725.76
set utilization [expr {($cell_area * $growth + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (with scan flops), SRAMs %.0f um2, core %.2f x %.2f um, %.1f%% expected once routed" \
    $cell_area $sram_area $core_width $core_height [expr {100.0 * $utilization}]]

# Keep the core 10 site widths and 2 rows inside the die, so that rows and
# tracks stay on the cells' grid
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place the burst SRAMs at the left end, flush with the bottom and top of the
# core, with their pins turned inward to the lanes
set srams [lmap name [lsort [lmap inst $srams {$inst getName}]] {$block findInst $name}]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $unit}]
set bottom [expr {double([$core yMin]) / $unit}]
set top [expr {double([$core yMax]) / $unit}]
foreach inst $srams orientation {MX R0} {
    set height [expr {double([[$inst getMaster] getHeight]) / $unit}]
    set y [expr {$orientation eq "MX" ? $bottom : $top - $height}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation
    puts "floorplan: [$inst getName] at ($left, $y) $orientation"
}

# Keep rows 20 um clear of the SRAMs
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins on the top edge within 110 um of the right end, clock first,
# alternating between Metal2 and Metal4
set order {clk rst_n ctx_load ctx_slot* ctx_valid ctx_carrier ctx_data* bw_valid bw_carrier bw_addr* bw_data*
           smp_valid smp_i* smp_q* test_mode scan_en scan_in* scan_out*}
set ports {}
foreach pattern $order {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [lsearch -exact $ports $name] < 0} {
            lappend found $name
        }
    }
    lappend ports {*}[lsort -dictionary $found]
}
if {[llength $ports] != [llength [$block getBTerms]]} {
    error "floorplan: [llength $ports] of [llength [$block getBTerms]] ports have a place in the pin order"
}
set zone 110.0
set step [expr {($zone - 2.0) / [llength $ports]}]
set right [expr {$die_width - 1.0}]
set index 0
foreach name $ports {
    set x [expr {floor(($right - $index * $step) / 0.48) * 0.48}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
    incr index
}
puts [format "floorplan: %d pins from x = %.2f to %.2f um" [llength $ports] $x $right]

source flow/common/save.tcl
