# Harz-TSP pad ring

source flow/common/open.tcl
source flow/harz_tsp/geometry.tcl

set block [ord::get_db_block]
set geometry [core_geometry]
lassign [dict get $geometry centre] centre_x centre_y
set die [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

# Return the pad cell that serves a chip port.
proc pad_for_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad cell"
}

# Collect the supply pads by master
foreach {kind master} $supply_masters {
  set supply($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply($kind) [$inst getName]
    }
  }
  set supply($kind) [lsort -dictionary $supply($kind)]
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# Take the widest pad pitch at which every side's signal group, centred on
# its channel or the spine, still fits between the corners
set row_start [expr {$io_offset + $io_length}]
set row_end [expr {$die - $io_offset - $io_length}]
set sides [list bottom IO_SOUTH $centre_x right IO_EAST $centre_y left IO_WEST $centre_y top IO_NORTH $centre_x]
set pitch inf
foreach {side row anchor} $sides {
  set unit [pad_offsets $side 1.0]
  set below [expr {-[lindex $unit 1] - $pad_width / 2.0}]
  set above [expr {[lindex $unit end] + $pad_width / 2.0}]
  set pitch [expr {min($pitch, ($anchor - $row_start - $pad_width / 2.0) / $below, \
                             ($row_end - $anchor - $pad_width / 2.0) / $above)}]
}
set pitch [expr {floor($pitch * 10.0) / 10.0}]
puts [format "pads: pitch %.1f um on a %.0f um die" $pitch $die]

# Place each side's pads at that pitch, with its signal group centred on
# the channel or the spine
set placed {}
foreach {side row anchor} $sides {
  set pads [pad_offsets $side $pitch]
  set first [expr {$anchor + [lindex $pads 1]}]
  set last [expr {$anchor + [lindex $pads end] + $pad_width}]
  if {$first < $row_start || $last > $row_end} {
    error [format "%s pads span %.1f to %.1f um, outside the row from %.1f to %.1f" \
      $side $first $last $row_start $row_end]
  }
  foreach {entry offset} $pads {
    if {[info exists supply($entry)]} {
      if {[llength $supply($entry)] == 0} {
        error "no $entry pad left for the $side side"
      }
      # Take a pad named for this side where the netlist has one
      set index [lsearch -glob $supply($entry) "*_${side}_*"]
      if {$index < 0} {
        set index 0
      }
      set name [lindex $supply($entry) $index]
      set supply($entry) [lreplace $supply($entry) $index $index]
    } else {
      set name [[pad_for_port $block $entry] getName]
    }
    place_pad -row $row -location [expr {round($anchor + $offset)}] $name
    lappend placed $name
  }
  puts [format "pads: %s side from %.0f to %.0f um" $side $first $last]
}

# Fail on pads left out of the order
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [string match sg13g2_IOPad* [$master getName]] && [$inst getName] ni $placed} {
    error "pad [$inst getName] ([$master getName]) has no place in the order"
  }
}

# Close the ring with corners and fillers, so that no supply pad abuts another pad
place_corners $corner_master
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Join the ring's supply rails on the chip's own nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Put a bond pad on each pad cell
place_bondpad -bond $bondpad_master -offset $bondpad_offset $placed
remove_io_rows

# Move the signal ports to TopMetal1 of their bond pads, since no signal net
# may reach TopMetal2, which carries the supplies
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $top_metal1 {*}$box
    }
    $pin setPlacementStatus $status
  }
}

source flow/common/save.tcl
