name,figure,value
harz_tsp,bench_checked_from_ns,260178
harz_tsp,bench_checked_to_ns,3.18068e+06
harz_tsp,bench_output_msps,65.0026
harz_tsp,cell_area_um2,354822
harz_tsp,core_area_um2,3.72518e+06
harz_tsp,die_area_um2,7.2361e+06
harz_tsp,excepted_endpoints,5610
harz_tsp,exceptions,18
harz_tsp,hold_slack_ns,0.100257
harz_tsp,max_delays_ns,17.692
harz_tsp,multicycles,1
harz_tsp,period_ns,7.692
harz_tsp,power_mw,165.887
harz_tsp,setup_slack_ns,0.772391
harz_tsp,synth_cells,17293
harz_tsp,timed_endpoints,21019
harz_tsp,wire_length_um,1.28087e+06
harz_tsp_a1,bench_checked_from_ns,260178
harz_tsp_a1,bench_checked_to_ns,3.18068e+06
harz_tsp_a1,bench_output_msps,65.0026
harz_tsp_a1,cell_area_um2,354822
harz_tsp_a1,core_area_um2,3.72518e+06
harz_tsp_a1,die_area_um2,7.2361e+06
harz_tsp_a1,excepted_endpoints,5612
harz_tsp_a1,exceptions,18
harz_tsp_a1,hold_slack_ns,0.10022
harz_tsp_a1,max_delays_ns,17.692
harz_tsp_a1,multicycles,1
harz_tsp_a1,period_ns,7.692
harz_tsp_a1,power_mw,165.9
harz_tsp_a1,setup_slack_ns,0.772829
harz_tsp_a1,synth_cells,17316
harz_tsp_a1,timed_endpoints,20642
harz_tsp_a1,wire_length_um,1.28899e+06
harz_tsp_eco,bench_checked_from_ns,260178
harz_tsp_eco,bench_checked_to_ns,3.18068e+06
harz_tsp_eco,bench_output_msps,65.0026
harz_tsp_eco,cell_area_um2,354822
harz_tsp_eco,core_area_um2,3.72518e+06
harz_tsp_eco,die_area_um2,7.2361e+06
harz_tsp_eco,excepted_endpoints,5610
harz_tsp_eco,exceptions,18
harz_tsp_eco,hold_slack_ns,0.100257
harz_tsp_eco,max_delays_ns,17.692
harz_tsp_eco,multicycles,1
harz_tsp_eco,period_ns,7.692
harz_tsp_eco,power_mw,165.901
harz_tsp_eco,setup_slack_ns,0.772391
harz_tsp_eco,synth_cells,17293
harz_tsp_eco,timed_endpoints,21019
harz_tsp_eco,wire_length_um,1.28087e+06
modulator,bench_checked_from_ns,260178
modulator,bench_checked_to_ns,3.18068e+06
modulator,bench_output_msps,65.0026
modulator,cell_area_um2,329548
modulator,core_area_um2,673389
modulator,die_area_um2,694531
modulator,excepted_endpoints,0
modulator,exceptions,3
modulator,hold_slack_ns,0.082831
modulator,period_ns,7.692
modulator,power_mw,21.1102
modulator,setup_slack_ns,0.408388
modulator,synth_cells,18206
modulator,timed_endpoints,18118
modulator,wire_length_um,673364
modulator_eco,bench_checked_from_ns,260178
modulator_eco,bench_checked_to_ns,3.18068e+06
modulator_eco,bench_output_msps,65.0026
modulator_eco,cell_area_um2,330640
modulator_eco,core_area_um2,673389
modulator_eco,die_area_um2,694531
modulator_eco,excepted_endpoints,0
modulator_eco,exceptions,3
modulator_eco,hold_slack_ns,0.082859
modulator_eco,period_ns,7.692
modulator_eco,power_mw,21.0799
modulator_eco,setup_slack_ns,0.305715
modulator_eco,synth_cells,18196
modulator_eco,timed_endpoints,18134
modulator_eco,wire_length_um,687416
