# Harz-TSP clock tree

source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
source flow/common/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [core_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry centre] centre_x centre_y

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

proc new_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Copy the clock gates of spread banks and put each gate in the middle of
# its bank, ahead of the sorting, so that the copies' clock pins are sorted too
split_clock_gates 300.0 8 0

# Sort the core clock's loads behind its pad
set pad_net [core_side_net $block core_clk]
set partition_pins {}
set sram_pins {}
set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
puts "clock: core_clk pad [pin_name [lindex [$pad_net getITerms] 0]] drives [llength $partition_pins] partitions,\
 [llength $sram_pins] SRAMs and [llength $sinks] other sinks"
if {[llength $partition_pins] != 4} {
  error "expected the clock pins of 4 partitions on the core clock, found [llength $partition_pins]"
}

# Find the clock's root: the spine's centre, or the lower halo edge of an
# SRAM that covers the centre
set root_y $centre_y
set covering {}
foreach box [sram_halo_boxes] {
  lassign $box x0 y0 x1 y1
  if {$x0 < $centre_x && $centre_x < $x1 && $y0 < $centre_y && $centre_y < $y1} {
    set root_y [expr {$y0 - 12.0}]
    set covering $box
  }
}
if {$covering ne ""} {
  puts [format "clock: an SRAM covers the spine's centre, so the root sits at %.1f um under its halo" $root_y]
}

# Lay the trunk along the trunk channel and up the lower vertical channel,
# with a buffer every trunk_spacing and the last one at the root
set trunk_y [expr {$core_y0 + $trunk_channel / 2.0}]
set start_x [expr {$core_x0 + 2.0}]
set run_x [expr {$centre_x - $start_x}]
set length [expr {$run_x + $root_y - $trunk_y}]
set stages [expr {int(ceil($length / $trunk_spacing))}]
set driver_net $pad_net
set trunk {}
for {set k 0} {$k <= $stages} {incr k} {
  set along [expr {$k * $length / $stages}]
  if {$along <= $run_x} {
    set x [expr {$start_x + $along}]
    set y $trunk_y
  } else {
    set x $centre_x
    set y [expr {$trunk_y + $along - $run_x}]
  }
  set inst [new_cell clock_trunk_buffer_$k $trunk_buffer $x $y]
  set net [odb::dbNet_create $block clock_trunk_$k]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm X] connect $net
  lappend trunk $inst
  set driver_net $net
}
puts [format "clock: trunk of %d buffers over %.0f um, %.0f um apart" [llength $trunk] $length [expr {$length / $stages}]]

# Put two taps at the root, one for the partitions and one for the top's own
# tree
set spine_net $driver_net
set taps {}
foreach {name dx} {partitions -6.0 registers 6.0} {
  set inst [new_cell clock_tap_$name $tap_buffer [expr {$centre_x + $dx}] [expr {$root_y + 4.0}]]
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $spine_net
  [$inst findITerm X] connect $net
  lappend taps $inst
}
set partition_net [$block findNet clock_partitions]
set register_net [$block findNet clock_registers]

# Where an SRAM covers the centre, give the lower and the upper partition
# pair a tap each, the upper one beyond the SRAM's upper halo edge, so that
# both pairs stay one buffer deep and only the crossing wire differs
set partition_nets [dict create]
if {$covering eq ""} {
  foreach iterm $partition_pins {
    dict set partition_nets $iterm $partition_net
  }
} else {
  set upper_y [expr {[lindex $covering 3] + 2.0}]
  foreach {name y} [list lower [expr {$root_y - 12.0}] upper $upper_y] {
    set inst [new_cell clock_tap_$name $tap_buffer [expr {$centre_x - 6.0}] $y]
    set net [odb::dbNet_create $block clock_partitions_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $partition_net
    [$inst findITerm X] connect $net
    lappend taps $inst
    set pair_net($name) $net
  }
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set partition_nets $iterm $pair_net([expr {$pin_y > $centre_y ? "upper" : "lower"}])
  }
}

# Move the sinks to the taps. The SRAMs stay off the tree until it is built,
# because the tree builder would give them a tree of their own.
foreach iterm $partition_pins {
  $iterm disconnect
  $iterm connect [dict get $partition_nets $iterm]
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $register_net
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# Legalize the trunk and the gates, and hold the trunk
detailed_placement
report_clock_gates
foreach inst [concat $trunk $taps] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach inst $trunk {
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
foreach net [lsort -unique [concat [list $partition_net] [dict values $partition_nets]]] {
  $net setDoNotTouch 1
}

# Find the nets behind the test clock muxes, which need trees of their own
set tree_nets [list [$register_net getName]]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
puts "clock: trees on [join $tree_nets {, }]"

# Build the trees behind the clock gates first, since only listed nets get a
# tree and a gate drives more sinks than the fanout limit allows. The trees
# above are built after them, so that they count the time behind each gate
# and balance its branch against the others. The gated trees are held while
# that runs, because the tree builder otherwise makes their buffers
# sg13g2_buf_16 to speed them up, which cost 1.7 points of utilization.
set gated_nets [lmap inst [clock_gates] {[[$inst findITerm GCLK] getNet] getName}]
set gated_buffers {}
if {[llength $gated_nets]} {
  puts "clock: gated trees on [join $gated_nets {, }]"
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $gate_tree_buffers -root_buf $gate_root_buffer \
    -sink_clustering_size $tree_cluster_size -sink_clustering_buffer $gate_leaf_buffer -max_slew $gate_tree_slew
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend gated_buffers $inst
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf $tap_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter
foreach inst $gated_buffers {
  $inst setDoNotTouch 0
}
set_propagated_clock [all_clocks]

# Return the flops that an instance's outputs reach, through buffers.
proc flops_behind {inst depth} {
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      set name [[$next getMaster] getName]
      if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
        lappend found $next
      } elseif {$depth > 0 && [string match sg13g2_buf* $name]} {
        lappend found {*}[flops_behind $next [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Return the net that drives the tree buffer behind a net, or nothing at the
# tap.
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match clock_* [$inst getName]]} {
        return ""
      }
      if {[$inst findITerm GCLK] ne "NULL"} {
        return [[$inst findITerm CLK] getNet]
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return ""
}

# Feed the test clock muxes from the root of the register tree. The trees
# behind them are as deep as the register tree, so in test mode their
# registers take the core clock together with the rest.
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
    $iterm disconnect
    $iterm connect $register_net
    puts "clock: [pin_name $iterm] on [$register_net getName]"
  }
}

# Hang each SRAM one level or more above the leaf of the flops that take its
# read data, where a net has room under the fanout limit of 8, so that its
# clock comes ahead of theirs. That adds to the hold margin of its inputs,
# which need about 1 ns at the slow corner, and its read path has time to
# spare.
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set leaves {}
  foreach flop [flops_behind $sram 2] {
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  if {![dict size $leaves]} {
    error "no read-data flops behind [$sram getName]"
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set net [net_above $leaf]
  set levels 1
  while {$net ne "" && [llength [$net getITerms]] > 8} {
    set net [net_above $net]
    incr levels
  }
  if {$net eq ""} {
    error "no net of the tree above [$leaf getName] with room for [pin_name $iterm]"
  }
  $iterm connect $net
  puts "clock: [pin_name $iterm] on [$net getName], $levels above its read-data flops"
}
estimate_parasitics -placement

# Balance the branches on placement wires; the routed stages do it again
source flow/harz_tsp/clock_balance.tcl
balance_branches {estimate_parasitics -placement}

# Legalize the balance cells
detailed_placement

# Read the constraints again for the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair limits and setup. The test controls are freed for the limits
# alone, so that the scan enable and test mode get buffer trees, which
# repair leaves out on nets under case analysis. Hold is left to the routed
# stages, which repair it on extracted wires in each mode.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_test_enables $block
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Put antenna diodes at the partitions' pins
source flow/harz_tsp/diodes.tcl
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
set report $::env(REPORTS)/cts_clock.txt
report_clock_latency -clock core_clk > $report
report_branches
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $::env(REPORTS)/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/cts_electrical.txt
report_design_area
foreach corner {slow fast} {
  puts [format "timing: %s setup WNS %.3f TNS %.3f, hold WNS %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

source flow/common/save.tcl
