# Clock branch balance

# Return the clock pins of the flops that a net of the tree reaches through
# the tree's buffers and inverters and the clock gates.
proc tree_flop_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend found {*}[tree_flop_pins [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend found {*}[tree_flop_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# Return {least mean most} of the arrival at the top's flops on the register
# tree, late at the slow or early at the fast corner.
proc register_arrivals {side} {
  set times {}
  foreach pin [tree_flop_pins [[ord::get_db_block] findNet clock_registers]] {
    lappend times [get_property $pin arrival_${side}_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Return the partition's own clock latency from its timing view, at the
# slew that its clock pin sees.
proc partition_latency {corner kind slew} {
  set path ""
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *modulator_*.lib $lib]} {
      set path $lib
    }
  }
  if {$path eq ""} {
    error "no timing view of $::partition_master at the $corner corner"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> template values]} {
    error "no ${kind}_clock_tree_path in $path"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}
  regexp [string map [list NAME $template] $pattern] $text -> index
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
}

# Return {least most} of the arrival at the partitions' registers, from the
# arrival at their clock pins and their own latency, late at the slow corner
# or early at the fast one.
proc partition_arrivals {side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set least {}
  set most {}
  foreach inst {u_mod0 u_mod1 u_mod2 u_mod3} {
    set pin [get_pins $inst/clk]
    set arrival [get_property $pin arrival_${side}_rise]
    set slew [get_property $pin slew_${side}_rise]
    lappend least [expr {$arrival + [partition_latency $corner min $slew]}]
    lappend most [expr {$arrival + [partition_latency $corner max $slew]}]
  }
  return [list [tcl::mathfunc::min {*}$least] [tcl::mathfunc::max {*}$most]]
}

# Return the gap between the branches at the slow corner, partitions' mean
# less the top's.
proc branch_gap {} {
  lassign [register_arrivals max] - mean -
  lassign [partition_arrivals max] first last
  return [expr {($first + $last) / 2.0 - $mean}]
}

proc branches_balanced {} {
  return [expr {abs([branch_gap]) < $::balance_tolerance}]
}

# Balance the partitions' branch against the top's register tree at the
# slow corner, by delay before the tap of the early one. The refresh command
# brings the parasitics up to date after each cell.
proc balance_branches {refresh} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps [list [$block findInst clock_tap_partitions] [$block findInst clock_tap_registers]]
  set spine [[[lindex $taps 0] findITerm A] getNet]
  foreach inst $taps {
    $inst setDoNotTouch 0
  }
  $spine setDoNotTouch 0
  for {set round 0} {$round < 40} {incr round} {
    set gap [branch_gap]
    if {abs($gap) < $::balance_tolerance} {
      break
    }
    set tap [lindex $taps [expr {$gap > 0}]]
    set cell [expr {abs($gap) > $::balance_delay_step ? $::balance_delay_cell : $::balance_buffer}]
    set box [$tap getBBox]
    set added [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$tap getName]/A]] \
                 -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                 -buffer_name clock_balance -net_name clock_balance_net]
    set_dont_touch $added
    eval $refresh
    puts [format "clock: gap %+.3f ns, added %s before %s" $gap $cell [$tap getName]]
  }
  foreach inst $taps {
    $inst setDoNotTouch 1
  }
  $spine setDoNotTouch 1
  puts [format "clock: branches %+.3f ns apart at the slow corner" $gap]
}

# Print the arrival at both levels' registers, the insertion from the pad and
# the skew across both levels.
proc report_branches {} {
  foreach side {max min} corner {slow fast} {
    lassign [register_arrivals $side] least mean most
    lassign [partition_arrivals $side] first last
    puts [format "clock: %s, top flops %.3f to %.3f ns (mean %.3f), partition registers %.3f to %.3f ns" \
      $corner $least $most $mean $first $last]
    puts [format "clock: %s, insertion at most %.3f ns, skew across both levels %.3f ns" $corner \
      [expr {max($most, $last)}] [expr {max($most, $last) - min($least, $first)}]]
  }
}
