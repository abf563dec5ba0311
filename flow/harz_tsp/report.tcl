# Harz-TSP routed timing at one corner

set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]
set mode $::env(MODE)
set corner $::env(CORNER)

# Extract the routed wires and time with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
read_spef $spef

# Write the paths
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report.setup
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
report_clock_latency -clock core_clk > $report.clock

# Judge the forwarded DAC clock with this corner alone
set dac_ports [get_ports {dac_i[*] dac_q[*]}]
if {$mode eq "func"} {
  report_checks -path_delay max -to $dac_ports -digits 3 > $report.dac
  report_checks -path_delay min -to $dac_ports -digits 3 >> $report.dac
}

# Summarize
set lines {}
lappend lines [format "timing: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
if {$mode eq "func"} {
  set worst_setup [get_property [lindex [find_timing_paths -to $dac_ports -path_delay max] 0] slack]
  set worst_hold [get_property [lindex [find_timing_paths -to $dac_ports -path_delay min] 0] slack]
  lappend lines [format "timing: %s %s DAC outputs against dac_clk, setup %.3f, hold %.3f" $mode $corner \
    $worst_setup $worst_hold]
}

# Summarize the SRAM paths and the partition ports, which the floorplan
# sets apart from the rest
set sram_clocks {}
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "modulator"} {
    lappend sram_clocks [get_pins [$inst getName]/A_CLK]
    lappend sram_inputs {*}[get_pins [$inst getName]/A_ADDR*] {*}[get_pins [$inst getName]/A_DIN*] \
      {*}[get_pins [$inst getName]/A_MEN] {*}[get_pins [$inst getName]/A_WEN] {*}[get_pins [$inst getName]/A_REN]
  }
}
foreach {name options} [list "SRAM reads" [list -from $sram_clocks] "SRAM inputs" [list -to $sram_inputs] \
                            "ctx_load" [list -to [get_pins u_mod*/ctx_load]] \
                            "partition inputs" [list -to [get_pins {u_mod*/ctx_* u_mod*/bw_* u_mod*/rst_n}]] \
                            "partition outputs" [list -from [get_pins {u_mod*/smp_*}]]] {
  set setup [lindex [find_timing_paths {*}$options -path_delay max] 0]
  set hold [lindex [find_timing_paths {*}$options -path_delay min] 0]
  lappend lines [format "timing: %s %s %s, setup %.3f, hold %.3f" $mode $corner $name \
    [get_property $setup slack] [get_property $hold slack]]
}

# Report each clock gate's enable and test enable checks, and the paths
# into the flops behind the gates
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
set gated_flops {}
set nets [lmap gate $gates {[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet}]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lappend gated_flops [get_cells [$inst getName]]
    }
  }
}
close [open $report.gates w]
foreach gate $gates {
  report_checks -to [get_pins [get_full_name $gate]/GATE] -path_delay min_max -digits 3 >> $report.gates
  report_checks -to [get_pins [get_full_name $gate]/SCE] -path_delay min_max -digits 3 >> $report.gates
}
if {[llength $gated_flops]} {
  report_checks -to [get_pins [lmap flop $gated_flops {string cat [get_full_name $flop] /D}]] -path_delay min_max \
    -format full_clock_expanded -digits 3 >> $report.gates
}
foreach pin {GATE SCE} {
  set figures {}
  foreach side {max min} {
    set worst ""
    foreach gate $gates {
      set slack [get_property [get_pins [get_full_name $gate]/$pin] slack_$side]
      if {$slack ne "" && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend figures [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  }
  lappend lines [format "timing: %s %s clock gates' %s of %d gates, setup %s, hold %s" $mode $corner $pin \
    [llength $gates] {*}$figures]
}

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
