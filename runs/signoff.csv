name,figure,value
harz_tsp,bench_checked_from_ns,260178
harz_tsp,bench_checked_to_ns,3.17711e+06
harz_tsp,bench_output_msps,65.0026
harz_tsp,cell_area_um2,347492
harz_tsp,core_area_um2,4.00824e+06
harz_tsp,die_area_um2,9.1204e+06
harz_tsp,excepted_endpoints,6190
harz_tsp,exceptions,18
harz_tsp,hold_slack_ns,0.091561
harz_tsp,max_delays_ns,17.692
harz_tsp,multicycles,1
harz_tsp,period_ns,7.692
harz_tsp,power_mw,191.414
harz_tsp,setup_slack_ns,0.802151
harz_tsp,synth_cells,17087
harz_tsp,timed_endpoints,21016
harz_tsp,wire_length_um,1.31748e+06
modulator,bench_checked_from_ns,260178
modulator,bench_checked_to_ns,3.17711e+06
modulator,bench_output_msps,65.0026
modulator,cell_area_um2,325505
modulator,core_area_um2,673738
modulator,die_area_um2,694886
modulator,excepted_endpoints,0
modulator,exceptions,3
modulator,hold_slack_ns,0.068045
modulator,period_ns,7.692
modulator,power_mw,25.4282
modulator,setup_slack_ns,0.205764
modulator,synth_cells,17585
modulator,timed_endpoints,18118
modulator,wire_length_um,644081
