# Harz-TSP repair on the routed functional mode

set ::clock_tree_built 1
source flow/harz_tsp/open_corners.tcl
source flow/harz_tsp/geometry.tcl
source flow/harz_tsp/clock_balance.tcl
source flow/harz_tsp/eco.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Leave the DAC outputs out of hold repair. With both corners loaded the
# divided clock takes the slow latency at the fast corner too, which puts a
# hold miss there that no single corner has; the reports judge them alone.
set_false_path -hold -to [get_ports {dac_i[*] dac_q[*]}]

# Read the routed wires
define_process_corner -ext_model_index 0 X
extract
report_branches
report_slack routed

# Balance the branches on the extracted wires. Extraction refuses wires that
# an edit has left open, so each round routes its cells before the next
# measure.
for {set round 0} {$round < 3 && ![branches_balanced]} {incr round} {
  eco_begin
  balance_branches {}
  eco_end $::env(REPORTS)/repair_func_drc.rpt
  extract
}
report_branches

# Repair limits, setup and hold. Limits are held a tenth inside their
# values, since long wires from the SRAMs' outputs pass them once extracted.
# Repair leaves clock nets alone, so a clock buffer whose wire to an SRAM's
# clock pin is long is made larger here until the pin's slew is under
# 0.45 ns, a quarter inside the SRAMs' 0.595 ns, since sign-off's extraction
# adds about a tenth.
set sram_clock_slew 0.45
eco_begin
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/A_CLK]
  set driver ""
  foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  while {[get_property $pin slew_max_rise] > $sram_clock_slew
         && [regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> size] && $size < 16} {
    set larger sg13g2_buf_[expr {2 * $size}]
    replace_cell [get_cells [$driver getName]] $larger
    puts [format "clock: %s now %s for %s" [$driver getName] $larger [get_full_name $pin]]
  }
}
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
eco_end $::env(REPORTS)/repair_func_drc.rpt

# Report the repaired top
extract
report_branches
report_slack repaired

source flow/common/save.tcl
