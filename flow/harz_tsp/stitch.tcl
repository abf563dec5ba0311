# Harz-TSP scan chains

source flow/common/open.tcl
source flow/common/scan_cells.tcl

# Free the scan outputs' nets that global placement had to leave alone
set block [ord::get_db_block]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  [core_side_net $block "scan_out\[$k\]"] setDoNotTouch 0
}

# Stitch the top's flops and each partition's chains by their places after
# the first global placement
source flow/common/scan_stitch.tcl

# Return whether a flop belongs to the output path or the time base, whose
# values follow from reset, the host's register writes and the samples
# alone. A flop that SRAM read data reaches, the hop engine's among them,
# stays unknown in simulation until the SRAM words it reads are written.
proc settled_flop {name} {
  foreach prefix {u_output_stage_ u_inv_sinc_ u_wideband_sum_ u_time_base.} {
    if {[string match ${prefix}* $name]} {
      return 1
    }
  }
  return 0
}

# Read back the chains in their stitched order
set listing $::env(REPORTS)/scan_chains.txt
set handle [open $listing]
set chains_read {}
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+)} $line -> k]} {
    dict set chains_read $k {}
  } elseif {[regexp {^  lockup (\S+)$} $line -> name]} {
    dict lappend chains_read $k [list lockup $name]
  } elseif {[regexp {^  (\S+)$} $line -> name] && ![string match to* $line]} {
    dict lappend chains_read $k [list cell $name]
  }
}
close $handle

# Put the partitions first in each chain, straight from the scan input and
# from one to the next, as the RTL joins them, and the top's segment after
# them behind one lockup latch. The partitions share one clock branch, so they
# need no latch between them, and the partitions' scan inputs then match the
# RTL wherever the scan enable is low.
set partition_names [lsort [lmap partition $partitions {$partition getName}]]
set report [open $listing w]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set entries [dict get $chains_read $k]
  set top_entries {}
  set before {}
  foreach entry $entries {
    lassign $entry kind name
    if {$kind eq "cell" && $name in $partition_names} {
      dict set before $name [lindex $top_entries end]
      set top_entries [lrange $top_entries 0 end-1]
    } else {
      lappend top_entries $entry
    }
  }
  if {[dict size $before] != [llength $partition_names]} {
    error "scan chain $k does not pass every partition"
  }
  foreach name $partition_names {
    if {[lindex [dict get $before $name] 0] ne "lockup"} {
      error "scan chain $k reaches $name without a lockup latch"
    }
  }

  # Take the first partition's latch for the step into the top's segment and
  # remove the others
  set pad_net [core_side_net $block "scan_in\[$k\]"]
  set top_inputs {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend top_inputs $iterm
    }
  }
  set first_latch [$block findInst [lindex [dict get $before [lindex $partition_names 0]] 1]]
  set top_output [[$first_latch findITerm D] getNet]
  set net $pad_net
  foreach name $partition_names {
    set partition [$block findInst $name]
    set input [$partition findITerm "scan_in\[$k\]"]
    set latch [$block findInst [lindex [dict get $before $name] 1]]
    $input disconnect
    $input connect $net
    if {$latch ne $first_latch} {
      set latch_name [$latch getName]
      odb::dbInst_destroy $latch
      odb::dbInst_destroy [$block findInst ${latch_name}_tie]
      odb::dbNet_destroy [$block findNet ${latch_name}_high]
      odb::dbNet_destroy [$block findNet ${latch_name}_q]
    }
    set net [pin_net $partition "scan_out\[$k\]"]
  }
  # Give the last partition's scan output a net of its own where it still
  # drives the scan output pad, as in the RTL
  set tail [core_side_net $block "scan_out\[$k\]"]
  set last [$block findInst [lindex $partition_names end]]
  if {$net eq $tail} {
    set net [odb::dbNet_create $block "scan_[$last getName]_$k"]
    set iterm [$last findITerm "scan_out\[$k\]"]
    $iterm disconnect
    $iterm connect $net
  }
  foreach pin {D GATE_N} value [list $net [pin_net $last clk]] {
    set iterm [$first_latch findITerm $pin]
    $iterm disconnect
    $iterm connect $value
  }
  set latch_output [[$first_latch findITerm Q] getNet]
  foreach iterm $top_inputs {
    $iterm disconnect
    $iterm connect $latch_output
  }

  # Let the top's segment end at the scan output, through a buffer
  set buffer [$block findInst scan_out_buffer_$k]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_buffer_$k]
    [$buffer findITerm X] connect $tail
    $buffer setLocation {*}[lmap value [location [[lindex [$top_output getITerms] 0] getInst]] {expr {int($value * $unit)}}]
    $buffer setPlacementStatus PLACED
  }
  set iterm [$buffer findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $top_output

  # End the segment on a flop of the output path or the time base. The last
  # flop drives the scan output in functional mode too, so the pin would
  # otherwise show a hop-engine or SRAM read register, which is unknown after
  # reset until the SRAM is written. The nearest such flop of the same clock
  # branch is moved to the end.
  set tail_index [expr {[llength $top_entries] - 1}]
  if {![settled_flop [lindex $top_entries $tail_index 1]]} {
    set index $tail_index
    while {$index > 0 && [lindex $top_entries $index 0] eq "cell" && \
             ![settled_flop [lindex $top_entries $index 1]]} {
      incr index -1
    }
    if {$index <= 0 || [lindex $top_entries $index 0] ne "cell"} {
      error "scan chain $k has no flop of the output path or the time base on its last clock branch"
    }
    set moved [$block findInst [lindex $top_entries $index 1]]
    set before_moved [lindex $top_entries [expr {$index - 1}]]
    set before_inst [$block findInst [lindex $before_moved 1]]
    set follower [$block findInst [lindex $top_entries [expr {$index + 1}] 1]]
    set tail [$block findInst [lindex $top_entries $tail_index 1]]
    set iterm [$follower findITerm SCD]
    $iterm disconnect
    $iterm connect [pin_net $before_inst Q]
    set iterm [$moved findITerm SCD]
    $iterm disconnect
    $iterm connect [pin_net $tail Q]
    set iterm [$buffer findITerm A]
    $iterm disconnect
    $iterm connect [pin_net $moved Q]
    set top_entries [concat [lreplace $top_entries $index $index] [list [lindex $top_entries $index]]]
    puts "scan stitch: chain $k ended on [$tail getName]; [$moved getName] takes the end"
  }

  # List the chain in its new order for the shift simulation
  puts $report "chain $k from scan_in\[$k\]"
  foreach name $partition_names {
    puts $report "  $name"
  }
  puts $report "  lockup [$first_latch getName]"
  foreach entry $top_entries {
    lassign $entry kind name
    puts $report [expr {$kind eq "lockup" ? "  lockup $name" : "  $name"}]
  }
  puts $report "  to scan_out\[$k\]"
}
close $report
puts "scan stitch: partitions first in each chain, [expr {$::env(SCAN_CHAINS) * ([llength $partition_names] - 1)}] lockup latches removed"

source flow/common/save.tcl
