name,figure,value
demod,bench_outputs_per_kcycle,125
demod,bench_samples_per_kcycle,1000
demod,cell_area_um2,591144
demod,core_area_um2,2.46402e+06
demod,die_area_um2,2.51798e+06
demod,excepted_endpoints,2742
demod,exceptions,12
demod,hold_slack_ns,0.06434
demod,max_delays_ns,67.5
demod,period_ns,7.5
demod,power_mw,108.206
demod,setup_slack_ns,0.145787
demod,synth_cells,21168
demod,timed_endpoints,24945
demod,wire_length_um,1.4871e+06
