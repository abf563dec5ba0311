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

# Find the SRAMs
set hop_rams [instances_of $block $hop_ram_master]
if {[llength $hop_rams] != 4} {
  error "expected 4 instances of $hop_ram_master, found [llength $hop_rams]"
}
set ctx_rams [instances_of $block $ctx_ram_master]
if {[llength $ctx_rams] != 1} {
  error "expected 1 instance of $ctx_ram_master, found [llength $ctx_rams]"
}
set ctx_ram [lindex $ctx_rams 0]
set hop_master [[ord::get_db] findMaster $hop_ram_master]
set hop_width [expr {[$hop_master getWidth] / double($dbu)}]
set hop_height [expr {[$hop_master getHeight] / double($dbu)}]
set ctx_master [[ord::get_db] findMaster $ctx_ram_master]
set ctx_width [expr {[$ctx_master getWidth] / double($dbu)}]
set ctx_height [expr {[$ctx_master getHeight] / double($dbu)}]

# Put a hop_ram pair at each end of the spine, stacked with their pins facing
# each other. The pins lie on an SRAM's lower edge, so MX turns them up.
set left_x $core_x0
set right_x [expr {$core_x1 - $hop_width - $sram_snap}]
set low_y [expr {$spine_y0 + $sram_edge_gap}]
set high_y [expr {$spine_y1 - $sram_edge_gap - $hop_height}]
switch $sram_arrangement {
  centre {
    # ctx_ram across the spine's middle, pins down toward the lower pin zones
    set places [list [list $left_x $low_y MX] [list $left_x $high_y R0] \
                     [list $right_x $low_y MX] [list $right_x $high_y R0]]
    set ctx_x [expr {$centre_x - $ctx_width / 2.0}]
    set ctx_y [expr {$centre_y - $ctx_height / 2.0}]
    set ctx_place [list $ctx_x $ctx_y R0]
  }
  end {
    # ctx_ram along the spine's lower edge at the right end, pins up, under
    # the right end's upper hop_ram; the fourth hop_ram sits left of that one
    # at mid height, pins up, clear of the upper pin zone
    set ctx_x [expr {$core_x1 - $ctx_width - $sram_snap}]
    set ctx_place [list $ctx_x $low_y MX]
    set middle_x [expr {$right_x - $sram_spacing - $hop_width}]
    set middle_y [expr {$low_y + $ctx_height + $sram_spacing}]
    set places [list [list $left_x $low_y MX] [list $left_x $high_y R0] \
                     [list $middle_x $middle_y MX] [list $right_x $high_y R0]]
  }
  default {
    error "unknown SRAM arrangement $sram_arrangement"
  }
}
foreach name $hop_rams place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "$name at [outline $block $name] $orientation"
}
lassign $ctx_place x y orientation
place_macro -macro_name $ctx_ram -location [list $x $y] -orientation $orientation
puts "$ctx_ram at [outline $block $ctx_ram] $orientation ($sram_arrangement arrangement)"

# Give each SRAM its halo: the full halo on its pin edge, a narrow one on
# the others, and only the snap's gap where it sits flush with the core's edge
set srams [concat $hop_rams $ctx_rams]
set halos [dict create]
foreach name $srams {
  lassign [outline $block $name] x0 y0 x1 y1
  set orientation [[$block findInst $name] getOrient]
  set left [expr {$x0 - $core_x0 < $sram_snap + 0.005 ? $x0 - $core_x0 : $sram_side_halo}]
  set right [expr {$core_x1 - $x1 < $sram_snap + 0.005 ? $core_x1 - $x1 : $sram_side_halo}]
  if {$orientation eq "MX"} {
    dict set halos $name [list $left $sram_side_halo $right $sram_halo]
  } else {
    dict set halos $name [list $left $sram_halo $right $sram_side_halo]
  }
}

# Hold the SRAMs inside the spine, apart from each other, and clear of the
# partitions' pin zones and of the trunk's landing in the lower channel
lassign [dict get $geometry channel] channel_x0 channel_x1
set landing [list $channel_x0 $spine_y0 $channel_x1 [expr {$spine_y0 + $pin_zone_depth}]]
foreach name $srams {
  lassign [outline $block $name] x0 y0 x1 y1
  if {$y0 < $spine_y0 - 0.005 || $y1 > $spine_y1 + 0.005 || $x0 < $core_x0 - 0.005 || $x1 > $core_x1 + 0.005} {
    error [format "%s at %.1f %.1f %.1f %.1f lies outside the spine" $name $x0 $y0 $x1 $y1]
  }
  lassign [dict get $halos $name] left bottom right top
  set halo [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
  foreach zone [concat [pin_zones] [list $landing]] {
    if {[boxes_overlap $halo $zone]} {
      error [format "%s with its halo reaches into the pin zone or landing at %s" $name $zone]
    }
  }
  foreach other $srams {
    if {$other ne $name && [boxes_overlap [outline $block $other] \
          [list [expr {$x0 - $sram_spacing + 0.005}] [expr {$y0 - $sram_spacing + 0.005}] \
                [expr {$x1 + $sram_spacing - 0.005}] [expr {$y1 + $sram_spacing - 0.005}]]]} {
      error "$name lies within $sram_spacing um of $other"
    }
  }
}

# Fix the macros, give the SRAMs their halos and keep cells off them all
foreach name [concat $partitions $srams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [outline $block $name] x0 y0 x1 y1
  if {$name in $partitions} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  } else {
    # The instance halo takes one width on every side, since its box is
    # stored with ordered corners; the blockage holds the wider pin edge
    set side [to_dbu $sram_side_halo]
    odb::dbBox_create $inst $side $side $side $side
    lassign [dict get $halos $name] left bottom right top
    create_blockage -region [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
                                  [expr {$x1 + $right}] [expr {$y1 + $top}]]
  }
}
cut_rows -row_min_width $row_min_width

# Thin out the cells in the vertical channels, where the pin zones' wires,
# the clock trunk and the wires of the pads over the channels need the
# vertical tracks
create_blockage -region [list $channel_x0 [expr {$spine_y0 - $partition_height}] $channel_x1 $spine_y0] \
  -max_density $channel_density
create_blockage -region [list $channel_x0 $spine_y1 $channel_x1 [expr {$spine_y1 + $partition_height}]] \
  -max_density $channel_density

# Thin out the cells at the pin zones too, where the partitions' pins, their
# diodes and the port registers meet
foreach zone [pin_zones] {
  create_blockage -region $zone -max_density $pin_zone_density
}

source flow/common/save.tcl
