# Harz-TSP hold buffers at one corner

# For each of the flow's hold buffers, write its delay and the worst hold
# slack of the paths through it with this corner alone, as sign-off times
# it. A buffer whose slack is below its own delay is needed at this corner.
set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
read_spef $spef

# Return the hold buffer that alone loads a buffer's output, if any
proc next_in_chain {inst} {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^hold\d+$} [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Gather the hold buffers into chains, each from a head that no hold buffer
# drives
set block [ord::get_db_block]
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold $inst
  }
}
set followers {}
foreach inst $hold {
  set next [next_in_chain $inst]
  if {$next ne ""} {
    dict set followers [$next getName] 1
  }
}

# Measure each chain: its delay, the worst hold slack through its end, and
# how many of its buffers that slack leaves needed at this corner
set out [open $::env(REPORT) w]
puts $out "chain,buffers,mode,corner,delay_ns,slack_ns,needed"
set needed 0
set count 0
set chains 0
foreach head $hold {
  if {[dict exists $followers [$head getName]]} {
    continue
  }
  set chain [list $head]
  while {[set next [next_in_chain [lindex $chain end]]] ne ""} {
    lappend chain $next
  }
  incr chains
  incr count [llength $chain]
  set input [get_pins [$head getName]/A]
  set output [get_pins [[lindex $chain end] getName]/X]
  set start [get_property $input arrival_min_rise]
  set end [get_property $output arrival_min_rise]
  set path [lindex [find_timing_paths -path_delay min -through $output] 0]
  if {$path eq "" || ![string is double -strict $start] || ![string is double -strict $end]
      || abs($start) > 1e6 || abs($end) > 1e6} {
    puts $out [format "%s,%d,%s,%s,untimed,untimed,0" [$head getName] [llength $chain] $mode $corner]
    continue
  }
  set delay [expr {$end - $start}]
  set slack [get_property $path slack]
  set share [expr {$delay / [llength $chain]}]
  set need [expr {$slack >= $delay ? 0 : min([llength $chain], int(ceil(($delay - $slack) / $share - 1e-9)))}]
  incr needed $need
  puts $out [format "%s,%d,%s,%s,%.4f,%.4f,%d" [$head getName] [llength $chain] $mode $corner $delay $slack $need]
}
close $out
puts [format "hold need: %s mode, %s corner alone: %d hold buffers in %d chains, %d of them needed" \
  $mode $corner $count $chains $needed]
