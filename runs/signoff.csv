name,figure,value
demod,bench_outputs_per_kcycle,125
demod,bench_samples_per_kcycle,1000
demod,cell_area_um2,575049
demod,core_area_um2,2.53968e+06
demod,die_area_um2,2.59447e+06
demod,excepted_endpoints,2742
demod,exceptions,12
demod,hold_slack_ns,0.050418
demod,max_delays_ns,67.5
demod,period_ns,7.5
demod,power_mw,107.936
demod,setup_slack_ns,0.295072
demod,synth_cells,21116
demod,timed_endpoints,24809
demod,wire_length_um,1.46262e+06
demod-eco1,bench_outputs_per_kcycle,125
demod-eco1,bench_samples_per_kcycle,1000
demod-eco1,cell_area_um2,575771
demod-eco1,core_area_um2,2.53968e+06
demod-eco1,die_area_um2,2.59447e+06
demod-eco1,excepted_endpoints,2744
demod-eco1,exceptions,12
demod-eco1,hold_slack_ns,0.050602
demod-eco1,max_delays_ns,67.5
demod-eco1,period_ns,7.5
demod-eco1,power_mw,107.851
demod-eco1,setup_slack_ns,0.295853
demod-eco1,synth_cells,20953
demod-eco1,timed_endpoints,24815
demod-eco1,wire_length_um,1.46516e+06
