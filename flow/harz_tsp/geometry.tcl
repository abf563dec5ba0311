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
proc pad_offsets {side pitch} {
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
    lappend pads [lindex $entries $i] [expr {($i - $middle) * $pitch - $::pad_width / 2.0}]
  }
  return $pads
}

# Return the pin zones at the spine's two edges, each as a box in microns
# that spans both partitions' zones and the channel between them.
proc pin_zones {} {
  set geometry [core_geometry]
  lassign [dict get $geometry channel] channel_x0 channel_x1
  lassign [dict get $geometry spine] - spine_y0 - spine_y1
  set x0 [expr {$channel_x0 - $::pin_zone_length}]
  set x1 [expr {$channel_x1 + $::pin_zone_length}]
  return [list [list $x0 $spine_y0 $x1 [expr {$spine_y0 + $::pin_zone_depth}]] \
               [list $x0 [expr {$spine_y1 - $::pin_zone_depth}] $x1 $spine_y1]]
}

# Return the SRAM outlines with their halos, in microns.
proc sram_halo_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::partition_master} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend boxes [list [expr {([$box xMin] - $left) / double($dbu)}] [expr {([$box yMin] - $bottom) / double($dbu)}] \
                        [expr {([$box xMax] + $right) / double($dbu)}] [expr {([$box yMax] + $top) / double($dbu)}]]
  }
  return $boxes
}

proc boxes_overlap {a b} {
  return [expr {[lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] && \
                [lindex $a 3] > [lindex $b 1] && [lindex $a 1] < [lindex $b 3]}]
}

# Count the congested routing cells of a global router's report at the pin
# zones, beside the SRAMs (within their halos) and elsewhere.
proc count_congestion {report} {
  set zones [pin_zones]
  set srams [sram_halo_boxes]
  set counts [dict create zones 0 srams 0 elsewhere 0]
  if {![file exists $report]} {
    return $counts
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set cell [list $x0 $y0 $x1 $y1]
    set where elsewhere
    foreach zone $zones {
      if {[boxes_overlap $cell $zone]} {
        set where zones
      }
    }
    if {$where eq "elsewhere"} {
      foreach sram $srams {
        if {[boxes_overlap $cell $sram]} {
          set where srams
        }
      }
    }
    dict incr counts $where
  }
  close $handle
  return $counts
}
