# Edits of the routed top

# Note every instance and the pin count of every net, take the fillers out
# and open an incremental global route.
proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_instances [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    dict set ::eco_nets [$net getName] [llength [$net getITerms]]
  }
  remove_fillers
  global_route -start_incremental
}

# Legalize, drop the wires of every net whose pins changed or moved, route the
# changes and fill the rows again. Returns the router's violation count.
proc eco_end {report} {
  set block [ord::get_db_block]
  detailed_placement
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::eco_instances $name] && [dict get $::eco_instances $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] != [llength [$net getITerms]])} {
      dict set changed $name $net
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [dict size $changed] nets routed again"
  global_route -end_incremental
  filler_placement $::filler_cells
  global_connect
  detailed_route -output_drc $report -verbose 1
  if {![file exists $report]} {
    error "the router wrote no report of its violations"
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "route: $violations violations left by the router"
  return $violations
}

# Extract the routed wires and time with them.
proc extract {} {
  set spef $::env(STAGE_OUT).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Print the worst slack of both corners.
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "timing: %s, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
