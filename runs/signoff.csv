name,figure,value
harz_tsp,bench_checked_from_ns,260178
harz_tsp,bench_checked_to_ns,3.18068e+06
harz_tsp,bench_output_msps,65.0026
harz_tsp,cell_area_um2,340427
harz_tsp,core_area_um2,3.71791e+06
harz_tsp,die_area_um2,7.2361e+06
harz_tsp,excepted_endpoints,6190
harz_tsp,exceptions,18
harz_tsp,hold_slack_ns,0.099868
harz_tsp,max_delays_ns,17.692
harz_tsp,multicycles,1
harz_tsp,period_ns,7.692
harz_tsp,power_mw,189.317
harz_tsp,setup_slack_ns,0.730618
harz_tsp,synth_cells,17087
harz_tsp,timed_endpoints,21019
harz_tsp,wire_length_um,1.23598e+06
harz_tsp_eco,bench_checked_from_ns,260178
harz_tsp_eco,bench_checked_to_ns,3.18068e+06
harz_tsp_eco,bench_output_msps,65.0026
harz_tsp_eco,cell_area_um2,340427
harz_tsp_eco,core_area_um2,3.71791e+06
harz_tsp_eco,die_area_um2,7.2361e+06
harz_tsp_eco,excepted_endpoints,6190
harz_tsp_eco,exceptions,18
harz_tsp_eco,hold_slack_ns,0.099868
harz_tsp_eco,max_delays_ns,17.692
harz_tsp_eco,multicycles,1
harz_tsp_eco,period_ns,7.692
harz_tsp_eco,power_mw,189.322
harz_tsp_eco,setup_slack_ns,0.730618
harz_tsp_eco,synth_cells,17087
harz_tsp_eco,timed_endpoints,21019
harz_tsp_eco,wire_length_um,1.23598e+06
modulator,bench_checked_from_ns,260178
modulator,bench_checked_to_ns,3.18068e+06
modulator,bench_output_msps,65.0026
modulator,cell_area_um2,323821
modulator,core_area_um2,673389
modulator,die_area_um2,694531
modulator,excepted_endpoints,0
modulator,exceptions,3
modulator,hold_slack_ns,0.077794
modulator,period_ns,7.692
modulator,power_mw,25.5328
modulator,setup_slack_ns,0.184052
modulator,synth_cells,17533
modulator,timed_endpoints,18118
modulator,wire_length_um,639503
modulator_eco,bench_checked_from_ns,260178
modulator_eco,bench_checked_to_ns,3.18068e+06
modulator_eco,bench_output_msps,65.0026
modulator_eco,cell_area_um2,324861
modulator_eco,core_area_um2,673389
modulator_eco,die_area_um2,694531
modulator_eco,excepted_endpoints,0
modulator_eco,exceptions,3
modulator_eco,hold_slack_ns,0.077537
modulator_eco,period_ns,7.692
modulator_eco,power_mw,25.5436
modulator_eco,setup_slack_ns,0.185217
modulator_eco,synth_cells,17649
modulator_eco,timed_endpoints,18134
modulator_eco,wire_length_um,652633
