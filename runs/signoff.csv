name,figure,value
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
