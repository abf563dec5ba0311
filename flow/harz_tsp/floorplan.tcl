# Harz-TSP floorplan

source flow/common/open.tcl
source flow/common/scan_cells.tcl
source flow/harz_tsp/geometry.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the clock gates of the netlist
check_clock_gates $block

# Sum the top's own area, counting each flop at the size of its scan twin
set cell_area 0.0
set sram_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isCore]} {
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set scan [$db findMaster $twin]
      set area [expr {[$scan getWidth] * double([$scan getHeight]) / ($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  } elseif {[$master isBlock] && [$master getName] ne $partition_master} {
    set sram_area [expr {$sram_area + $area}]
  }
}
puts [format "floorplan: %d top cells of %.0f um2 with scan flops, top SRAMs %.0f um2" \
  $cell_count $cell_area $sram_area]

# Make the core two partition widths and one channel wide, so that nothing
# of the top lies beside the partitions but the channels
set partition [find_partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set core_width [expr {ceil((2 * $partition_width + $channel_width) / 0.96 - 1e-6) * 0.96}]

# Size the spine for the top's utilization after tree and repair. The
# channels and the trunk channel count as the top's area too.
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set needed [expr {($cell_area * $cell_growth + $sram_area) / $top_utilization}]
set band [expr {$core_width * $trunk_channel + 2 * $partition_height * ($core_width - 2 * $partition_width)}]
set spine_height [expr {($needed - $band) / $core_width}]
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
set core_height [expr {$trunk_channel + 2 * $partition_height + $spine_height}]

# Centre the core in a square die that holds the core and the pad ring; the
# pad pitch follows from the die
set ring_depth [expr {$io_offset + $io_length + $core_to_pads}]
set die [expr {ceil((max($core_width, $core_height) + 2 * $ring_depth) / 10.0) * 10.0}]
set core_x0 [expr {round(($die - $core_width) / 2.0 / 0.48) * 0.48}]
set core_y0 [expr {round(($die - $core_height) / 2.0 / $row_height) * $row_height}]
puts [format "floorplan: partition %.2f x %.2f, spine %.2f, core %.2f x %.2f, die %.0f um" \
  $partition_width $partition_height $spine_height $core_width $core_height $die]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Give the forwarded clock a gate of its own between the divider register and
# its pad. The divided clock is created on this gate once the tree is built,
# because one on the register's own output stops the tree builder.
source flow/common/scan_cells.tcl
set pad_net [core_side_net $block dac_clk]
set pad_pin {}
foreach iterm [$pad_net getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad_pin $iterm
  }
}
if {$pad_pin eq ""} {
  error "no pad on the dac_clk port"
}
set gate [odb::dbInst_create $block [$db findMaster $dac_clk_gate_master] $dac_clk_gate]
set forward [odb::dbNet_create $block ${dac_clk_gate}_out]
$pad_pin disconnect
$pad_pin connect $forward
[$gate findITerm A] connect $pad_net
[$gate findITerm X] connect $forward
$gate setDoNotTouch 1
puts "floorplan: $dac_clk_gate ($dac_clk_gate_master) drives the dac_clk pad"

source flow/common/save.tcl
