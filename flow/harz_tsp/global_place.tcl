# Harz-TSP global placement

source flow/common/open.tcl
source flow/harz_tsp/geometry.tcl

# Leave the DAC outputs out of placement's timing. Until the tree is built
# their forwarded clock is ideal at the port, without the delay of its own
# output pad, so they read about 1 ns short and the placer would buffer them
# for a miss that the built tree does not have.
set_false_path -to [get_ports {dac_i[*] dac_q[*]}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer

# Ease Metal2 and Metal3 where the cells' pins crowd them
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Keep the constant drivers of the scan outputs for the stitching after this
# stage, which replaces them. Timing-driven placement would buffer them.
source flow/common/scan_cells.tcl
set block [ord::get_db_block]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  [core_side_net $block "scan_out\[$k\]"] setDoNotTouch 1
}

# Spread the top's cells over the spine and channels. Timing-driven mode is
# left off: on ideal clocks it kept about 5,000 rebuffer cells, 21% of the
# top's area, for paths that the repair after the tree closes with fewer.
global_placement -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/common/save.tcl
