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

# Put a diode beside each partition input and beside each gate that a
# partition drives. The partitions' abstract has no antenna figures, so the
# router can't see the gates behind their pins.
set diode [$db findMaster $antenna_diode]
set diode_height [expr {[$diode getHeight] / double($dbu)}]
set diodes 0
foreach partition [instances_of $block $partition_master] {
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[$box yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] / double($dbu) + 1.0}]
      } else {
        set y [expr {[$outline yMin] / double($dbu) - 1.0 - $diode_height}]
      }
      lappend places [list $x $y]
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          lappend places [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
      }
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach place $places {
      set inst [new_cell antenna_[incr diodes] $antenna_diode {*}$place]
      [$inst findITerm A] connect $net
      $inst setDoNotTouch 1
    }
    $net setDoNotTouch $held
  }
}
puts "clock: $diodes antenna diodes at the partitions' pins"
