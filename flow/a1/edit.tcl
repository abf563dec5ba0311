# Revision A1 on the signed-off top

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(A1_NETS)

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Note each cell's master and place and each net's pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] start_cells start_nets

# Open the global routes for the edit
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "a1: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "a1: no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return whether a cell is still an unused spare: its inputs on the spare
# ties and its outputs open
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$pin ne "CLK" && ($net eq "NULL" || ![string match spare_g*_low_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Take the nearest unused spare of a kind to a point, by name and master
set taken {}
proc take_spare {kind role point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_g*_${kind}_*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_$kind"
        || [lsearch -exact -index 1 $::taken [$inst getName]] >= 0 || ![unused_spare $inst]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "a1: no unused spare $kind left for $role"
  }
  lassign [$best getLocation] bx by
  lappend ::taken [list $role [$best getName] sg13g2_$kind [expr {$bx / double($::dbu)}] [expr {$by / double($::dbu)}] \
    [expr {$best_distance / double($::dbu)}]]
  puts [format "a1: %s takes %s at (%.1f, %.1f) um, %.0f um from its target" $role [$best getName] \
    [expr {$bx / double($::dbu)}] [expr {$by / double($::dbu)}] [expr {$best_distance / double($::dbu)}]]
  $best setDoNotTouch 0
  return $best
}

# Connect a pin to a net, leaving its old net
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "a1: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Give a spare's output a new net of its own
proc output {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {![llength [$old getITerms]]} {
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  return $net
}

# Gather the existing nets and the places they serve
foreach role {upper_zero register_write register_access addr2 addr3 write_data} {
  set net_of($role) [find_net [dict get $a1_nets $role]]
}
set read_flop [find_inst $a1_read_flop]
set read_point [centre $read_flop]
set decode_point $read_point
foreach iterm [$net_of(register_write) getITerms] {
  if {[$iterm isOutputSignal]} {
    set decode_point [centre [$iterm getInst]]
  }
}

# Take each address bit's complement from its net, or from a spare inverter
# where the signed-off netlist has none with room
foreach role {addr0_low addr1_low} {
  if {[dict exists $a1_invert $role]} {
    set cell [take_spare inv_1 $role $decode_point]
    set net_of($role) [output $cell Y a1_$role]
    attach $cell A [find_net [dict get $a1_invert $role]]
  } else {
    set net_of($role) [find_net [dict get $a1_nets $role]]
  }
}

# FORMAT register and its load mux, beside the read-back register
set format_flop [take_spare sdfrbpq_1 format_register $read_point]
set format_point [centre $format_flop]
set format [output $format_flop Q a1_format]
set load_mux [take_spare mux2_1 format_load $format_point]
set format_next [output $load_mux X a1_format_next]
attach $format_flop D $format_next
attach $load_mux A0 $format
attach $load_mux A1 $net_of(write_data)

# Reset the register with the register file, on a reset net with room
set reset NULL
set reset_distance 0
foreach name $a1_resets {
  set net [find_net $name]
  if {[llength [$net getITerms]] >= 8} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $format_point 0]) + abs($y - [lindex $format_point 1])}]
      if {$reset eq "NULL" || $distance < $reset_distance} {
        set reset $net
        set reset_distance $distance
      }
    }
  }
}
if {$reset eq "NULL"} {
  error "a1: no reset net of the register file has room for a load"
}
attach $format_flop RESET_B $reset
puts "a1: format register reset from [$reset getName]"

# Decode a write of index 0x08 from the register write and the address bits
set cell [take_spare nand2_1 decode_addr3 $decode_point]
set addr3_upper_n [output $cell Y a1_addr3_upper_n]
attach $cell A $net_of(addr3)
attach $cell B $net_of(upper_zero)

set cell [take_spare nor2_1 decode_index8_high $decode_point]
set index8_high [output $cell Y a1_index8_high]
attach $cell A $net_of(addr2)
attach $cell B $addr3_upper_n

set cell [take_spare nand2_1 decode_addr01 $decode_point]
set addr01_any [output $cell Y a1_addr01_any]
attach $cell A $net_of(addr0_low)
attach $cell B $net_of(addr1_low)

set cell [take_spare nand2_1 decode_write_n $decode_point]
set write_high_n [output $cell Y a1_write8_high_n]
attach $cell A $index8_high
attach $cell B $net_of(register_write)

set cell [take_spare nor2_1 decode_write $decode_point]
set write [output $cell Y a1_format_write]
attach $cell A $addr01_any
attach $cell B $write_high_n
attach $load_mux S $write

# Read back FORMAT in bit 0 of the answer register. Its D pin is the old
# value or FORMAT where a register access reads index 0x08.
set cell [take_spare nand2_1 read_format_n $read_point]
set read_high_n [output $cell Y a1_read8_high_n]
attach $cell A $index8_high
attach $cell B $format

set cell [take_spare nor2_1 read_format $read_point]
set read_format [output $cell Y a1_read8_format]
attach $cell A $read_high_n
attach $cell B $addr01_any

set old_value [[$read_flop findITerm D] getNet]
set cell [take_spare a21oi_1 read_merge_n $read_point]
set read_value_n [output $cell Y a1_read_value_n]
attach $cell A1 $read_format
attach $cell A2 $net_of(register_access)
attach $cell B1 $old_value

set cell [take_spare inv_1 read_merge $read_point]
set read_value [output $cell Y a1_read_value]
attach $cell A $read_value_n
attach $read_flop D $read_value

# Flip the sign ahead of each output stage's MSB load select. FORMAT
# reaches each stage through a spare buffer of its own beside the register,
# since the flop alone gives both long wires a slew over the limit.
foreach side {i q} {
  lassign [dict get $a1_msb $side] name pin
  set gate [find_inst $name]
  set sign [[$gate findITerm $pin] getNet]
  set cell [take_spare buf_4 format_$side $format_point]
  set format_far [output $cell X a1_format_$side]
  attach $cell A $format
  set cell [take_spare xor2_1 msb_$side [centre $gate]]
  set flipped [output $cell X a1_msb_$side]
  attach $cell A $sign
  attach $cell B $format_far
  attach $gate $pin $flipped
}

# Put the register on a scan chain through its own SCD and SCE
source flow/a1/scan.tcl

# Report the timing of the new paths on the global routes, both corners.
# The routes of every changed net are dropped and routed again.
proc route_changes {} {
  lassign [snapshot] cells nets
  set touched {}
  dict for {name pins} $nets {
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend touched $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  return $touched
}
set touched [route_changes]
puts "a1: [llength $touched] nets to route again"
estimate_parasitics -global_routing

set new_nets [get_nets a1_*]
foreach corner {slow fast} {
  puts [format "timing: edit, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -corner $corner -path_delay max -through $new_nets -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/a1_setup_$corner.txt
  report_checks -corner $corner -path_delay min -through $new_nets -group_path_count 8 -endpoint_path_count 1 \
    -digits 3 > $::env(REPORTS)/a1_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the edits
lassign [snapshot] cells nets
set report [open $::env(REPORTS)/a1_edit.txt w]
foreach item $taken {
  puts $report "spare [join $item]"
}
dict for {name cell} $cells {
  if {![dict exists $start_cells $name]} {
    puts $report "added [lindex $cell 0] $name"
  } elseif {[dict get $start_cells $name] ne $cell} {
    puts $report "changed $name"
  }
}
foreach name $touched {
  puts $report "net $name"
}
close $report
puts "a1: [llength $taken] spares taken, [llength $touched] nets routed again"

source flow/common/save.tcl
