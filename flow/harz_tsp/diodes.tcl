# Antenna diodes at the partitions' pins

# Return the instances of a master.
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Return whether the span x0..x1 is free in a list of spans.
proc span_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

set diode [$db findMaster $antenna_diode]
set diode_width [$diode getWidth]
set partitions [instances_of $block $partition_master]

# Make the pin zones' blockages soft now that placement has thinned the
# zones. The legalizer takes a partial blockage for a hard one and keeps
# every cell out of it, so a diode left to it lands beyond the zone, 50 um
# or more from its pin, and the top wire up to it counts against the gates
# inside the partition.
set softened 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] <= 0} {
    continue
  }
  set box [$blockage getBBox]
  foreach partition $partitions {
    set outline [$partition getBBox]
    if {[$box xMin] >= [$outline xMax] || [$box xMax] <= [$outline xMin]} {
      continue
    }
    if {([$box yMin] <= [$outline yMax] && [$outline yMax] < [$box yMax]) ||
        ([$box yMin] < [$outline yMin] && [$outline yMin] <= [$box yMax])} {
      # A blockage is either soft or partial in DEF, never both
      $blockage setSoft
      $blockage setMaxDensity 0.0
      incr softened
      break
    }
  }
}
puts "clock: $softened pin zone blockages made soft for the diodes"

# List the rows, and the fixed cells in each, in database units
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {[$box yMin] < $y1 && $y0 < [$box yMax]} {
      dict lappend taken $y0 [list [$box xMin] [$box xMax]]
    }
  }
}

# Put a diode beside each partition input, on a free site of the nearest
# rows outside the pin's edge, and hold it there. The search reaches six
# sites either side of the pin and four rows out.
set spread 6
set depth 4
set held 0
set loose 0
set diodes 0
foreach partition $partitions {
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set above [expr {[$box yMax] >= [$outline yMax]}]
    set edge [expr {$above ? [$outline yMax] : [$outline yMin]}]

    # Rank the free sites of the nearest rows by their distance from the pin
    set candidates {}
    foreach row $rows {
      lassign $row x0 y0 x1 y1 orient step
      if {($above && $y0 < $edge) || (!$above && $y1 > $edge)} {
        continue
      }
      set row_gap [expr {$above ? $y0 - $edge : $edge - $y1}]
      if {$row_gap > $depth * ($y1 - $y0) || $pin_x < $x0 || $pin_x > $x1} {
        continue
      }
      set centred [expr {$x0 + round(($pin_x - $diode_width / 2 - $x0) / double($step)) * $step}]
      for {set k -$spread} {$k <= $spread} {incr k} {
        set x [expr {$centred + $k * $step}]
        if {$x >= $x0 && $x + $diode_width <= $x1} {
          lappend candidates [list [expr {$row_gap + abs($x + $diode_width / 2 - $pin_x)}] $x $y0 $orient]
        }
      }
    }
    set place {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y orient
      set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      if {[span_free $spans $x [expr {$x + $diode_width}]]} {
        set place [list $x $y $orient]
        break
      }
    }

    set inst [odb::dbInst_create $block $diode antenna_[incr diodes]]
    if {[llength $place]} {
      lassign $place x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $diode_width}]]
      incr held
    } else {
      # Leave it to the legalizer where no site is free near the pin
      $inst setLocation [expr {$pin_x - $diode_width / 2}] [expr {$above ? $edge + $dbu : $edge - $dbu - [$diode getHeight]}]
      $inst setPlacementStatus PLACED
      incr loose
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
    $net setDoNotTouch $net_held
  }
}
puts "clock: $held antenna diodes held beside the partitions' input pins, $loose left to the legalizer"

# Put a diode beside each gate that a partition drives, whose wire comes
# from the far side of the partition's edge
set beside 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      set box [$gate getBBox]
      set inst [odb::dbInst_create $block $diode antenna_[incr diodes]]
      $inst setLocation [$box xMax] [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      $inst setDoNotTouch 1
      incr beside
    }
    $net setDoNotTouch $net_held
  }
}
puts "clock: $beside antenna diodes beside the gates that the partitions drive"
