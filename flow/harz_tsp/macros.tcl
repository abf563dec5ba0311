# Harz-TSP macro placement

source flow/common/open.tcl
source flow/harz_tsp/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [core_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry partition] partition_width partition_height
lassign [dict get $geometry spine] - spine_y0 - spine_y1
lassign [dict get $geometry centre] centre_x centre_y

# Return the instances of a master, in name order.
proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc outline {block name} {
  set box [[$block findInst $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Place the partitions around the spine, pin edges facing it
set partitions [instances_of $block $partition_master]
if {[llength $partitions] != 4} {
  error "expected 4 instances of $partition_master, found [llength $partitions]"
}
lassign [dict get $geometry channel] channel_x0 channel_x1
set left_x [expr {$channel_x0 - $partition_width}]
set lower_y [expr {$core_y0 + $trunk_channel}]
set places [list [list $left_x $lower_y] [list $channel_x1 $lower_y] \
                 [list $left_x $spine_y1] [list $channel_x1 $spine_y1]]
foreach name $partitions place $places orientation $partition_orientations {
  lassign $place x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "$name at [outline $block $name] $orientation"
}

# Stack the hop_ram group at the spine's left end, pins toward the centre line
set hop_rams [instances_of $block $hop_ram_master]
if {[llength $hop_rams] != 4} {
  error "expected 4 instances of $hop_ram_master, found [llength $hop_rams]"
}
set hop_master [[ord::get_db] findMaster $hop_ram_master]
set hop_width [expr {[$hop_master getWidth] / double($dbu)}]
set hop_height [expr {[$hop_master getHeight] / double($dbu)}]
set hop_x [expr {$core_x0 + $sram_halo}]
set next_x [expr {$hop_x + $hop_width + 2 * $sram_halo}]
set low_y [expr {$spine_y0 + $sram_edge_gap}]
set high_y [expr {$spine_y1 - $sram_edge_gap - $hop_height}]
set places [list [list $hop_x $low_y MX] [list $next_x $low_y MX] \
                 [list $hop_x $high_y R0] [list $next_x $high_y R0]]
foreach name $hop_rams place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "$name at [outline $block $name] $orientation"
}

# Lay ctx_ram along the spine's lower edge at the right end
set ctx_rams [instances_of $block $ctx_ram_master]
if {[llength $ctx_rams] != 1} {
  error "expected 1 instance of $ctx_ram_master, found [llength $ctx_rams]"
}
set ctx_master [[ord::get_db] findMaster $ctx_ram_master]
set ctx_x [expr {$core_x1 - $sram_halo - [$ctx_master getWidth] / double($dbu)}]
place_macro -macro_name [lindex $ctx_rams 0] -location [list $ctx_x $low_y] -orientation MX
puts "[lindex $ctx_rams 0] at [outline $block [lindex $ctx_rams 0]] MX"

# Hold the SRAMs clear of the partitions' pin zones
foreach name [concat $hop_rams $ctx_rams] {
  lassign [outline $block $name] x0 y0 x1 y1
  set near [expr {max($centre_x - $x1, $x0 - $centre_x) - $sram_halo}]
  if {$near < $spine_keepout - 0.005} {
    error [format "%s with its halo lies %.1f um from the spine's centre" $name $near]
  }
}

# Fix the macros, give the SRAMs their halos and keep cells off them all
set halo [to_dbu $sram_halo]
foreach name [concat $partitions $hop_rams $ctx_rams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [outline $block $name] x0 y0 x1 y1
  if {$name in $partitions} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  } else {
    odb::dbBox_create $inst $halo $halo $halo $halo
    create_blockage -region [list [expr {$x0 - $sram_halo}] [expr {$y0 - $sram_halo}] \
                                  [expr {$x1 + $sram_halo}] [expr {$y1 + $sram_halo}]]
  }
}
cut_rows

# Thin out the cells in the vertical channels beside the spine, where the
# pin zones' and the clock trunk's wires need the Metal2 tracks
set reach [expr {$spine_y0 - $channel_reach}]
create_blockage -region [list $channel_x0 $reach $channel_x1 $spine_y0] -max_density $channel_density
set reach [expr {$spine_y1 + $channel_reach}]
create_blockage -region [list $channel_x0 $spine_y1 $channel_x1 $reach] -max_density $channel_density

source flow/common/save.tcl
