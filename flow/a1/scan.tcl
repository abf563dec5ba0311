# FORMAT register on a scan chain

# Read the signed-off chain list
set chain_lines {}
set handle [open $::env(A1_CHAINS)]
while {[gets $handle line] >= 0} {
  lappend chain_lines $line
}
close $handle
set on_chain [dict create]
foreach line $chain_lines {
  if {[string match "  *" $line] && ![string match "  to *" $line] && ![string match "  lockup *" $line]} {
    dict set on_chain [string trim $line] 1
  }
}

# Find the port, pad or clock gate behind a clock pin, past the tree's
# buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential] || [[$inst getMaster] isPad]} {
      return "cell [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "net [$net getName]"
}

# Splice the register in ahead of the nearest chained scan flop on its own
# clock, so that the chain keeps to one clock branch there, and whose scan
# enable net has room for one more load
set root [clock_root [$format_flop findITerm CLK]]
lassign $format_point format_x format_y
set anchor NULL
set best 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $on_chain $name] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [llength [$enable getITerms]] >= 8 || [clock_root [$inst findITerm CLK]] ne $root} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $format_x) + abs($y - $format_y)}]
  if {$anchor eq "NULL" || $distance < $best} {
    set anchor $inst
    set best $distance
  }
}
if {$anchor eq "NULL"} {
  error "a1: no chained scan flop on $root has room on its scan enable"
}
set previous [[$anchor findITerm SCD] getNet]
attach $format_flop SCD $previous
attach $format_flop SCE [[$anchor findITerm SCE] getNet]
attach $anchor SCD $format
puts [format "a1: %s on the chain ahead of %s, %.0f um away, on %s" [$format_flop getName] [$anchor getName] \
  [expr {$best / double($dbu)}] $root]

# Write the chains with the register in its place
set handle [open $::env(REPORTS)/scan_chains.txt w]
foreach line $chain_lines {
  if {[string trim $line] eq [$anchor getName]} {
    puts $handle "  [$format_flop getName]"
  }
  puts $handle $line
}
close $handle
