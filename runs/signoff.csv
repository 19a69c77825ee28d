name,figure,value
demod,bench_outputs_per_kcycle,125
demod,bench_samples_per_kcycle,1000
demod,cell_area_um2,568384
demod,core_area_um2,2.53968e+06
demod,die_area_um2,2.59447e+06
demod,excepted_endpoints,2744
demod,exceptions,12
demod,hold_slack_ns,0.060004
demod,max_delays_ns,67.5
demod,period_ns,7.5
demod,power_mw,107.638
demod,setup_slack_ns,0.251764
demod,synth_cells,20953
demod,timed_endpoints,24815
demod,wire_length_um,1.45484e+06
