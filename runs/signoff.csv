name,figure,value
demod,bench_outputs_per_kcycle,125
demod,bench_samples_per_kcycle,1000
demod,cell_area_um2,581635
demod,core_area_um2,2.02477e+06
demod,die_area_um2,2.07372e+06
demod,excepted_endpoints,7282
demod,exceptions,14
demod,hold_slack_ns,0.078236
demod,max_delays_ns,67.5
demod,period_ns,7.5
demod,power_mw,95.2893
demod,setup_slack_ns,0.987172
demod,synth_cells,22341
demod,timed_endpoints,36104
demod,wire_length_um,1.62572e+06
demod150,bench_outputs_per_kcycle,125
demod150,bench_samples_per_kcycle,1000
demod150,cell_area_um2,581635
demod150,core_area_um2,2.02477e+06
demod150,die_area_um2,2.07372e+06
demod150,excepted_endpoints,7282
demod150,exceptions,14
demod150,hold_slack_ns,0.078236
demod150,max_delays_ns,66.667
demod150,period_ns,6.667
demod150,power_mw,106.876
demod150,setup_slack_ns,0.154173
demod150,synth_cells,22341
demod150,timed_endpoints,36104
demod150,wire_length_um,1.62572e+06
demod150-trial,bench_outputs_per_kcycle,125
demod150-trial,bench_samples_per_kcycle,1000
demod150-trial,cell_area_um2,580969
demod150-trial,core_area_um2,2.02477e+06
demod150-trial,die_area_um2,2.07372e+06
demod150-trial,excepted_endpoints,7256
demod150-trial,exceptions,14
demod150-trial,hold_slack_ns,0.064107
demod150-trial,max_delays_ns,66.667
demod150-trial,period_ns,6.667
demod150-trial,power_mw,107.287
demod150-trial,setup_slack_ns,0.269601
demod150-trial,synth_cells,22243
demod150-trial,timed_endpoints,35942
demod150-trial,wire_length_um,1.64197e+06
