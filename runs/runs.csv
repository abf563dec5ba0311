run,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
first_synthesis_modulator,modulator,synthesized (ideal clocks),-1.18,-302.49,-,-,-,358111
first_synthesis_harz_tsp,harz_tsp,synthesized (ideal clocks),-0.43,-13.72,-,-,-,1668721
harz_tsp_spine_from_area,harz_tsp,placed,-0.55,-17.06,-0.39,6289,-,388104
harz_tsp_spine_from_srams,harz_tsp,placed,-0.57,-16.88,-0.35,1,-,372997
harz_tsp_scan_constraints,harz_tsp,placed,-0.57,-16.79,-0.45,-,-,367777
modulator_first_placement,modulator,placed,0.544,0.00,-0.42,-,-,405023
modulator_first_route,modulator,routed,0.257,0.00,0.093,0,0,416184
modulator_clock_tree,modulator,routed,0.305,0.00,0.104,6,0,415139
modulator_outline_62,modulator,routed,0.233,0.00,0.082,4,0,415480
modulator_metal2_cut,modulator,routed,0.291,0.00,0.083,0,0,416124
modulator_signoff,modulator,signed off,0.206,0.00,0.068,0,0,416124
modulator_signoff_new_rtl,modulator,signed off,0.184,0.00,0.078,2,0,414440
harz_tsp_clock_tree,harz_tsp,clock tree,1.117,0.00,-0.346,-,-,-
harz_tsp_route,harz_tsp,routed,0.871,0.00,0.134,0,0,347492
harz_tsp_gds_fill,harz_tsp,gds,0.871,0.00,0.134,0,0,347492
harz_tsp_signoff,harz_tsp,signoff (all but record),0.802,0.00,0.092,0,0,347492
modulator_signoff_c005637,modulator,signed off,0.184,0.00,0.078,0,0,414440
harz_tsp_signoff_c005637,harz_tsp,signed off,0.802,0.00,0.092,0,0,347492
harz_tsp_arrangement_centre,harz_tsp,global route (placed),-,-,-,1,-,-
harz_tsp_arrangement_end,harz_tsp,global route (placed),-,-,-,0,-,-
harz_tsp_63_first_route,harz_tsp,routed,0.558,0.00,0.124,0,0,349065
harz_tsp_63_repair_after_tree,harz_tsp,routed,0.844,0.00,0.106,0,0,339403
harz_tsp_current_density,harz_tsp,signed off,-,-,-,-,-,-
harz_tsp_mutants,harz_tsp,mutants (RTL),-,-,-,-,-,-
modulator_mutants,modulator,RTL bench and mutants,-,-,-,-,-,-
modulator_eco_bench,modulator,RTL bench of the change (8 runs pass),-,-,-,-,-,-
modulator_eco_bench_frozen_rtl,modulator,RTL bench of the change on the frozen RTL (4 of 8 runs fail),-,-,-,-,-,-
harz_tsp_flat_timing,harz_tsp+modulator (flat),routed (3020 um die),0.183,0.00,0.078,-,-,-
harz_tsp_antenna_strict,harz_tsp,gds (strict antenna deck),-,-,-,-,0,-
modulator_eco_cone_copy,modulator,signed off,0.185,0.00,0.077,-,0,416946
modulator_eco_swept,modulator,signed off,0.185,0.00,0.078,-,0,415870
modulator_eco,modulator,signed off,0.185,0.00,0.078,-,0,415398
harz_tsp_eco,harz_tsp,signed off,0.619,0.00,0.098,-,0,339462
harz_tsp_signoff_63,harz_tsp,signed off,0.619,0.00,0.098,0,0,339462
release_make_signoff_0c5c282,all four configurations,signed off (release bars); flat shift hold -0.059 ns,0.184,0.00,0.078,0,0,340409
release_make_signoff_1e83f97,all four configurations,signed off (release bars) with every project check,0.184,0.00,0.078,0,0,340474
harz_tsp_antenna_strict_1e83f97,harz_tsp,gds (strict antenna deck),-,-,-,-,0,-
harz_tsp_eco_antenna_strict_2f6be67,harz_tsp,gds over the fourth change database (strict antenna deck),-,-,-,-,0,-
modulator_eco_scan,modulator,signed off (fourth change database),0.185,0.00,0.078,-,0,324861
harz_tsp_eco_scan,harz_tsp,signed off over the fourth change database,0.425,0.00,0.106,0,0,340474
harz_tsp_bench_checks,harz_tsp,bench (RTL and netlists),-,-,-,-,-,-
release_make_signoff_c8a7214,all four configurations,signed off (release bars) with every project check on both databases and the views,0.184,0.00,0.078,0,0,340474
release_make_signoff_489167a,all four configurations,signed off (release bars) with every project check on both databases and the views,0.184,0.00,0.078,0,0,340474
drc_extra_rules,all four configurations,sign-off drc with the kit's extra rules (layouts of the 489167a release build),-,-,-,-,0,-
release_make_signoff_d4ff77d,all four configurations,signed off (release bars) with every project check on both databases and the views,0.184,0.00,0.078,0,0,340474
modulator_views_parasitics,modulator,hand-off Liberty from sign-off parasitics (views of the d4ff77d release build),-,-,0.156,-,-,-
release_make_signoff_a0fb343,all four configurations,signed off (release bars) with every project check on both databases and the views,0.184,0.00,0.078,0,0,340474
chip_signoff_partition_liberty,harz_tsp and harz_tsp_eco,sign-off parasitics slack and clocks with the partition Liberty from sign-off parasitics (a0fb343 release build),0.425,0.00,0.106,-,-,-
harz_tsp_overblock,harz_tsp,study of the top's TopMetal1 wires over the partitions (a0fb343 layouts; flat setup at the grounded bound),-0.222,-,0.078,-,-,-
partition_fill_drc,modulator,sign-off drc and lvs alone on the partition GDS with its own fill (a0fb343 layouts),-,-,-,-,0,-
harz_tsp_nothing_over_partitions,harz_tsp,routed again with TopMetal1 blocked over the partitions (flow figures; u_hop_ram1 clock slew 0.630 ns in sign-off),0.821,0.00,0.117,0,0,340427
release_make_signoff_650fa5e,all four configurations,record check failed at both chip configurations (figures recorded on the old top); every other check and the views passed,0.184,0.00,0.078,0,0,340427
drc_extra_rules_650fa5e,all four configurations,sign-off drc with the kit's extra rules (layouts of the 650fa5e build),-,-,-,-,0,-
harz_tsp_antenna_strict_650fa5e,harz_tsp and harz_tsp_eco,strict antenna deck on the chip GDS and the chip over the ECO (650fa5e build),-,-,-,-,0,-
release_make_signoff_b3cb5e8,all four configurations,signed off (release bars) with every project check on both databases and the views,0.184,0.00,0.078,0,0,340427
modulator_clock_gates,modulator,routed with 36 clock gates and sg13g2_buf_2 leaves (flow figures); sign-off setup +0.204 ns and 21.07 mW,0.265,0.00,0.102,4,0,329750
harz_tsp_clock_gates,harz_tsp,routed with 53 clock gates and 15 copies (flow figures); sign-off setup +0.429 ns and 166.3 mW,0.466,0.00,0.131,4,0,349423
modulator_recover_power,modulator,repair with power recovery on the 1.1 partition (not kept: 21.07 mW before and after),0.205,0.00,0.075,-,0,-
harz_tsp_antenna_strict_d3f26ca,harz_tsp,strict antenna deck on the 1.1 chip GDS,-,-,-,-,0,-
drc_extra_rules_modulator_bd67579,modulator,sign-off drc alone with the kit's extra rules on the 1.1 layout (862 rules),-,-,-,-,0,-
drc_extra_rules_modulator_eco_bd67579,modulator_eco,sign-off drc alone with the kit's extra rules on the 1.1 change (862 rules),-,-,-,-,0,-
drc_extra_rules_harz_tsp_bd67579,harz_tsp,sign-off drc alone with the kit's extra rules and density on the 1.1 chip (863 rules; 1026 Pad.fR markers not counted),-,-,-,-,0,-
drc_extra_rules_harz_tsp_eco_bd67579,harz_tsp_eco,sign-off drc alone with the kit's extra rules and density on the 1.1 chip over the change (863 rules; 1026 Pad.fR markers not counted),-,-,-,-,0,-
mutants_retry_harz_tsp_bd67579,harz_tsp,sign-off mutants alone on the 1.1 sources: 25 of 30 and survivor 14 undecided again (open tool row),-,-,-,-,-,-
release_make_signoff_d3f26ca,all four configurations,release 1.1: partition and change signed off (release bars); both chip configurations fail mutants alone (25 of 30; tool row); every project check and 44 views,0.204,0.00,0.086,0,0,329751
release_make_signoff_2371938,all four configurations,release 1.1 again with the views' corner-order check: same verdicts and figures; GDS equal by strmcmp,0.204,0.00,0.086,0,0,329751
harz_tsp_overflow_ack,harz_tsp,top synthesized and laid out again with the acknowledged overflow report (sign-off figures; global route overflow 4 tracks as in 1.1; router 0 violations),0.651,0.00,0.055,4,0,345641
bench_mutants_harz_tsp_0c16d3f,harz_tsp,sign-off bench coverage and mutants on the RTL with the nine cases: 27 of 30 and 19 of 20 (overflow catches burst_rx push and burst_ram line 59),-,-,-,-,-,-
bench_mutants_modulator_0c16d3f,modulator,sign-off bench and mutants of the partition with overflow and stop_reset added to its bench (scratch): same five survivors so the partition bench is unchanged,-,-,-,-,-,-
make_signoff_2240d5e,all four configurations,make signoff on the 1.2 sources over the re-laid-out top (incremental build): four sign-off runs pass but the chip-over-change record (rows then old) and gate-equiv (burst_rx against its 1.0 copy) fail,0.204,0.00,0.086,0,0,329751
record_harz_tsp_2240d5e,harz_tsp and harz_tsp_eco,record runs of design bench size placement routing slack exceptions and power on the 1.2 top,0.651,0.00,0.055,-,-,345641
harz_tsp_antenna_strict_2240d5e,harz_tsp,strict antenna deck on the 1.2 chip GDS,-,-,-,-,0,-
drc_extra_rules_harz_tsp_2240d5e,harz_tsp,sign-off drc alone with the kit's extra rules and density on the 1.2 chip (863 rules; 1026 Pad.fR markers not counted; a first run during a make signoff in the same build found no partition report and counted 2048 off-grid pin markers inside the kit's SRAM),-,-,-,-,0,-
drc_extra_rules_harz_tsp_eco_2240d5e,harz_tsp_eco,sign-off drc alone with the kit's extra rules and density on the 1.2 chip over the change (863 rules; 1026 Pad.fR markers not counted),-,-,-,-,0,-
release_make_signoff_33192df,all four configurations,release 1.2: SIGNOFF PASS at all four configurations with the release bars; every project check and 44 views; the top laid out again and the partition and change GDS equal to 1.1's by strmcmp,0.204,0.00,0.086,0,0,329751
bench_gatesim_coverage_mutants_harz_tsp_33192df,harz_tsp,sign-off bench gatesim coverage and mutants alone on the release build: 14 of 14 bench items; 9 runs on both netlists from three random starts and all ones; 27 of 30 and 19 of 20 mutants,-,-,-,-,-,-
bench_gatesim_coverage_mutants_harz_tsp_eco_33192df,harz_tsp_eco,sign-off bench gatesim coverage and mutants alone on the release build over the change: 15 of 15 bench items; 10 runs on both netlists; 27 of 30 and 19 of 20 mutants,-,-,-,-,-,-
spares_first_placement_05d9183,harz_tsp,routed top with 26 spare groups (6 in the vertical channel moved or split by legalization; spares as plain tree sinks; leaf of 849 um); utilization 63.8%,0.800,0.000,0.126,0,0,351322
spares_hung_after_tree_trial,harz_tsp,routed top with 23 groups and the spare flops hung on the nearest leaf after the tree (not kept: skew 0.450 ns slow),0.117,0.000,0.125,0,0,-
spares_clusters_120um_7c95e66,harz_tsp,routed top with 23 groups and register tree clusters of at most 120 um (kept; skew 0.379 ns slow; insertion 2.82 ns); utilization 63.9%,1.063,0.000,0.127,0,0,352206
signoff_harz_tsp_a0_dev_7c95e66,harz_tsp,sign-off with the release bars on the development build: 30 passed; record failed on setup 0.963 against 0.651 and was recorded again,0.963,0.00,0.102,0,0,352206
signoff_harz_tsp_eco_a0_dev_7c95e66,harz_tsp_eco,sign-off with the release bars over the change on the development build: 31 passed (frozen against the A0 run); record recorded again,0.963,0.00,0.102,0,0,352206
harz_tsp_a1_dev_1e162e7,harz_tsp_a1,revision A1 on the development build: 15 spares taken; 0 cells added removed moved or resized; 39 nets rerouted; 20 base layers equal to A0 by XOR; SIGNOFF PASS with the release bars (32 passed),0.930,0.00,0.102,0,0,352206
hold_need_harz_tsp_7c95e66,harz_tsp,hold buffers timed one corner and mode at a time: about 113 of 370 needed (estimate per chain),-,-,-,-,-,-
antenna_strict_harz_tsp_a0_7c95e66,harz_tsp,strict antenna deck on the A0 chip GDS (29 minutes): 0 gates over 200,-,-,-,-,0,-
antenna_strict_harz_tsp_a1_1e162e7,harz_tsp_a1,strict antenna deck on the A1 GDS (31 minutes): 0 gates over 200,-,-,-,-,0,-
drc_extra_rules_harz_tsp_a0_7c95e66,harz_tsp,sign-off drc alone with the kit's extra rules and density on the A0 chip (1026 Pad.fR markers not counted),-,-,-,-,0,-
drc_extra_rules_harz_tsp_a1_1e162e7,harz_tsp_a1,sign-off drc alone with the kit's extra rules and density on the A1 chip (1026 Pad.fR markers not counted),-,-,-,-,0,-
release_make_signoff_a72ae21,all five configurations,release 1.3: SIGNOFF PASS at all five configurations with the release bars (A1 over the change with base layers frozen); every project check and 52 views in 105 minutes; partition and change GDS equal to 1.2's and A0 and A1 chip GDS equal to the development build's by strmcmp,0.204,0.00,0.086,0,0,329751
release_make_signoff_e97e1dd,all five configurations,release 1.4: SIGNOFF PASS at all five configurations with the release bars; every project check with check-fill-timing (least 0.007 ns setup and 0.034 ns hold with the fill) check-pads and power-corners; 52 views in 141 minutes; partition change A0 and A1 chip GDS equal to 1.3's by strmcmp,0.204,0.00,0.086,0,0,329751
dev_make_signoff_f574d04,all five configurations,release 1.5 development build: all five laid out again; records and crossings failed before they were renewed; A1 failed to find addr0_low and was mended in 101ebf4 and 968c5ee (SIGNOFF FAIL on record only); fill timing missed at three places,0.196,0.00,0.084,0,0,329548
dev_signoff_levels_6f1b97d,modulator harz_tsp,partition with a 4x scan output buffer and a 0.25 ns setup repair margin: partition +0.341 ns and fill bound met; chip flat hold in shift -0.267 ns at the fast corner from the rebuffered scan enable; taken back,0.341,0.00,0.079,0,0,330841
release_make_signoff_7b75bf0,all five configurations,release 1.5: SIGNOFF PASS at the partition the top and both change configurations with the release bars; A1 failed record (timed endpoints left at 1.4's) and passed after fdb2c08; every project check passes with the three fill misses of signoff/pending; 52 views in 114 minutes,0.196,0.00,0.084,0,0,329548
dev_signoff_levels_af61155,all five configurations,release 1.6 development build: both levels laid out again with the 4x scan-out buffer and setup repaired to 0.25 ns with scan_en held low (change: same rule) and Metal5 fill kept 0.8 um from its wires; each sign-off without the release bars passed every check but record (slacks recorded in 461d57f) and at the chip over the change gatesim and mutants which a re-patch of the change's sources by a concurrent make broke and which passed when run again alone; fill timing met at all five (least setup 0.170 ns and hold 0.007 ns with the fill); every project check passed; strict antenna deck 0 gates over 200 on A0 and A1,0.408,0.00,0.083,0,0,329223
release_make_signoff_461d57f,all five configurations,release 1.6: SIGNOFF PASS at all five configurations with the release bars; every project check passes with check-fill-timing and no pending row (least setup 0.170 ns and hold 0.007 ns with the fill); 52 views in 148 minutes; all five GDS files equal to the development build's by strmcmp,0.408,0.00,0.083,0,0,329223
