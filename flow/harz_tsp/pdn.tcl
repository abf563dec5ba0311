# Harz-TSP power grid

source flow/common/open.tcl
source flow/harz_tsp/geometry.tcl

set geometry [core_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry channel] channel_x0 channel_x1

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the ring's sides on TopMetal1, so that the horizontal TopMetal2 straps
# of both nets can reach it. The chip's supply pins stay on its pads.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads

# Centre the TopMetal2 straps in the core. Each stays inside it and so at
# least 5 um from the 10 um ring, as TM2.bR asks.
set core_height [expr {$core_y1 - $core_y0}]
set tm2_pair [expr {2 * $tm2_strap_width + $tm2_strap_spacing}]
set tm2_sets [expr {int(($core_height - $tm2_pair) / $tm2_strap_pitch) + 1}]
set tm2_offset [expr {($core_height - ($tm2_sets - 1) * $tm2_strap_pitch - $tm2_pair) / 2.0}]

# Drop a pair where the outer ones come closer to the core's edge than the
# track snap can move them, since a strap nearer than 5 um to the ring's
# horizontal side breaks TM2.bR
if {$tm2_offset < $tm2_edge_margin} {
  incr tm2_sets -1
  set tm2_offset [expr {$tm2_offset + $tm2_strap_pitch / 2.0}]
}
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
  -pitch $tm2_strap_pitch -offset $tm2_offset -extend_to_core_ring

# Put one TopMetal1 pair in the middle of the vertical channels.
set pair [expr {2 * $tm1_strap_width + $tm1_strap_spacing}]
set channel_middle [expr {($channel_x0 + $channel_x1) / 2.0 - $core_x0}]
set tm1_offset [expr {fmod($channel_middle - $pair / 2.0, $tm1_strap_pitch)}]
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
  -pitch $tm1_strap_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the straps above
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5
define_pdn_grid -name srams -macro -cells [list $hop_ram_master $ctx_ram_master] \
  -grid_over_boundary -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source flow/common/save.tcl
