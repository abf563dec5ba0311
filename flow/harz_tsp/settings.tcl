# Harz-TSP top floorplan settings

# Partition
set partition_master modulator
set partition_orientations {R0 MY MX R180}

# Planned partition outline, used only until the partition's own LEF exists
set planned_partition_width 1150.08
set planned_partition_height 899.64

# Core
set top_utilization 0.63
# Routed top cells over synthesized ones with scan flops, from the routed
# top of the 63% floorplan with setup repaired after the tree (340,429 over
# 309,147 um2)
set cell_growth 1.101
set channel_width 49.92
set trunk_channel 30.24
set core_to_pads 55.0

# Pad ring
set io_offset 140.0
set io_length 180.0
set bondpad_master bondpad_70x70
set bondpad_offset {5.0 -70.0}
set corner_master sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_width 80.0
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}

# Pad order, bottom and top from left to right, left and right from bottom to top
set pads_bottom {core_clk dac_q[15:8] iovdd dac_clk iovss dac_q[7:0]}
set pads_right {dac_i[15:8] vdd vss iovdd iovss dac_i[7:0]}
set pads_left {vdd vss iovdd iovss rst_n bst_clk bst_valid bst_frame bst_data[7:0] vdd vss vdd vss}
set pads_top {vdd vss iovdd iovss spi_sclk spi_cs_n spi_mosi spi_miso test_mode scan_en scan_in[2:0] scan_out[2:0] vdd vss iovdd iovss}

# Pads centred on the channel or the spine
set pad_groups_bottom {dac_*}
set pad_groups_right {dac_i*}
set pad_groups_left {rst_n bst_*}
set pad_groups_top {spi_* test_mode scan_*}

# SRAMs
set hop_ram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set ctx_ram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_halo 20.0
set sram_side_halo 5.0
set sram_edge_gap 5.0
set sram_spacing 40.0

# SRAM arrangement in the spine: centre puts ctx_ram across the spine's
# middle and a hop_ram pair at each end; end puts ctx_ram under one hop_ram
# at the right end and leaves the spine's centre free
set sram_arrangement [expr {[info exists ::env(SRAM_ARRANGEMENT)] ? $::env(SRAM_ARRANGEMENT) : "end"}]

# Partition pin zones: the last pin_zone_length of each partition's inner
# edge, and pin_zone_depth into the spine
set pin_zone_length 110.0
set pin_zone_depth 50.0

# Room for the SRAMs' move onto the routing grid
set sram_snap 1.0

# Row pieces narrower than this get no tap cells
set row_min_width 14.0

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set tm2_strap_width 4.0
set tm2_strap_spacing 4.0
set tm2_strap_pitch 60.0
set tm2_edge_margin 4.0
set tm1_strap_width 2.2
set tm1_strap_spacing 2.0
set tm1_strap_pitch 75.6
set sram_strap_width 1.8
set sram_strap_pitch 10.0

# Forwarded clock
set dac_clk_gate dac_clk_gate
set dac_clk_gate_master sg13g2_buf_8

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Placement
set place_density 0.70
set channel_density 0.3
set pin_zone_density 0.5

# Clock trunk and tree
set trunk_buffer sg13g2_buf_16
set trunk_spacing 300.0
set tap_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 7
set tree_cluster_diameter 120
set gate_root_buffer sg13g2_buf_4
set gate_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set gate_leaf_buffer sg13g2_buf_2
set gate_tree_slew 0.15
set balance_delay_cell sg13g2_dlygate4sd3_1
set balance_buffer sg13g2_buf_8
set balance_delay_step 0.4
set balance_tolerance 0.05

# Repair after the tree
set setup_margin 0.1
set hold_margin 0.08
set scan_enable_delay_cell sg13g2_dlygate4sd3_1

# Fill cells. Decap cells go first: they bring Activ and GatPoly into the
# empty rows, without which the chip stays under the kit's global densities
# of 35% and 15%. They are placed before detailed routing, so the router sees
# their Metal1 and keeps its spacing.
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Antenna diodes at the partitions' edges
set antenna_diode sg13g2_antennanp
