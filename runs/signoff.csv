name,figure,value
demod,bench_outputs_per_kcycle,125
demod,bench_samples_per_kcycle,1000
demod,cell_area_um2,580167
demod,core_area_um2,2.53968e+06
demod,die_area_um2,2.59447e+06
demod,excepted_endpoints,2744
demod,exceptions,12
demod,hold_slack_ns,0.065675
demod,max_delays_ns,67.5
demod,period_ns,7.5
demod,power_mw,107.301
demod,setup_slack_ns,1.05929
demod,synth_cells,20962
demod,timed_endpoints,24815
demod,wire_length_um,1.51605e+06
demod150,bench_outputs_per_kcycle,125
demod150,bench_samples_per_kcycle,1000
demod150,cell_area_um2,580167
demod150,core_area_um2,2.53968e+06
demod150,die_area_um2,2.59447e+06
demod150,excepted_endpoints,2744
demod150,exceptions,12
demod150,hold_slack_ns,0.065675
demod150,max_delays_ns,66.667
demod150,period_ns,6.667
demod150,power_mw,120.388
demod150,setup_slack_ns,0.226291
demod150,synth_cells,20962
demod150,timed_endpoints,24815
demod150,wire_length_um,1.51605e+06
