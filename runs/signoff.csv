name,figure,value
demod,bench_outputs_per_kcycle,125
demod,bench_samples_per_kcycle,1000
demod,cell_area_um2,588199
demod,core_area_um2,2.53968e+06
demod,die_area_um2,2.59447e+06
demod,excepted_endpoints,2742
demod,exceptions,12
demod,hold_slack_ns,0.049557
demod,max_delays_ns,67.5
demod,period_ns,7.5
demod,power_mw,107.878
demod,setup_slack_ns,0.414271
demod,synth_cells,21168
demod,timed_endpoints,24945
demod,wire_length_um,1.47513e+06
