# Harz-TSP core geometry

source [file join [file dirname [info script]] settings.tcl]

proc expand_names {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $entry -> base msb lsb]} {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend names "$base\[$i\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

proc find_partition_master {} {
  set master [[ord::get_db] findMaster $::partition_master]
  if {$master eq "NULL"} {
    error "no master $::partition_master in the loaded LEFs"
  }
  return $master
}

# Return the core box, partition size and spine box in microns.
proc core_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [find_partition_master]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set spine_y0 [expr {$y0 + $::trunk_channel + $height}]
  set spine_y1 [expr {$y1 - $height}]
  set centre_x [expr {round(($x0 + $x1) / 2.0 / 0.48) * 0.48}]
  set channel_x0 [expr {$centre_x - $::channel_width / 2.0}]
  set channel_x1 [expr {$centre_x + $::channel_width / 2.0}]
  dict create \
    core [list $x0 $y0 $x1 $y1] \
    partition [list $width $height] \
    spine [list $x0 $spine_y0 $x1 $spine_y1] \
    centre [list $centre_x [expr {($spine_y0 + $spine_y1) / 2.0}]] \
    channel [list $channel_x0 $channel_x1]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return the pads of one side in order, each with the offset of its lower
# edge from the anchor on the channel or the spine, in microns.
proc pad_offsets {side} {
  set entries [expand_names [set ::pads_$side]]
  set group {}
  for {set i 0} {$i < [llength $entries]} {incr i} {
    foreach pattern [set ::pad_groups_$side] {
      if {[string match $pattern [lindex $entries $i]]} {
        lappend group $i
        break
      }
    }
  }
  set middle [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
  set pads {}
  for {set i 0} {$i < [llength $entries]} {incr i} {
    lappend pads [lindex $entries $i] [expr {($i - $middle) * $::pad_pitch - $::pad_width / 2.0}]
  }
  return $pads
}
