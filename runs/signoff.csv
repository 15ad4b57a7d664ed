name,figure,value
bluetail_prach,bench_cycles,161021
bluetail_prach,bench_repetition_cycles,14145
bluetail_prach,cell_area_um2,499192
bluetail_prach,core_area_um2,9.87944e+06
bluetail_prach,die_area_um2,9.96495e+06
bluetail_prach,excepted_endpoints,8564
bluetail_prach,exceptions,9
bluetail_prach,hold_slack_ns,0.108236
bluetail_prach,max_delays_ns,68.68
bluetail_prach,period_ns,8.68
bluetail_prach,power_mw,123.77
bluetail_prach,setup_slack_ns,0.628386
bluetail_prach,synth_cells,20269
bluetail_prach,timed_endpoints,27976
bluetail_prach,wire_length_um,2.22082e+06
bluetail_prach_122,bench_cycles,161052
bluetail_prach_122,bench_repetition_cycles,14145
bluetail_prach_122,cell_area_um2,491403
bluetail_prach_122,core_area_um2,9.87944e+06
bluetail_prach_122,die_area_um2,9.96495e+06
bluetail_prach_122,excepted_endpoints,8564
bluetail_prach_122,exceptions,9
bluetail_prach_122,hold_slack_ns,0.095382
bluetail_prach_122,max_delays_ns,68.138
bluetail_prach_122,period_ns,8.138
bluetail_prach_122,power_mw,129.59
bluetail_prach_122,setup_slack_ns,0.419751
bluetail_prach_122,synth_cells,20155
bluetail_prach_122,timed_endpoints,27976
bluetail_prach_122,wire_length_um,2.24211e+06
bluetail_prach_compact,bench_cycles,161021
bluetail_prach_compact,bench_repetition_cycles,14145
bluetail_prach_compact,cell_area_um2,516302
bluetail_prach_compact,core_area_um2,7.53176e+06
bluetail_prach_compact,die_area_um2,7.60644e+06
bluetail_prach_compact,excepted_endpoints,8580
bluetail_prach_compact,exceptions,9
bluetail_prach_compact,hold_slack_ns,0.111811
bluetail_prach_compact,max_delays_ns,68.68
bluetail_prach_compact,period_ns,8.68
bluetail_prach_compact,power_mw,81.3127
bluetail_prach_compact,setup_slack_ns,0.776748
bluetail_prach_compact,synth_cells,20869
bluetail_prach_compact,timed_endpoints,28214
bluetail_prach_compact,wire_length_um,2.28473e+06
bluetail_prach_low_power,bench_cycles,161021
bluetail_prach_low_power,bench_repetition_cycles,14145
bluetail_prach_low_power,cell_area_um2,521195
bluetail_prach_low_power,core_area_um2,9.87944e+06
bluetail_prach_low_power,die_area_um2,9.96495e+06
bluetail_prach_low_power,excepted_endpoints,8580
bluetail_prach_low_power,exceptions,9
bluetail_prach_low_power,hold_slack_ns,0.129514
bluetail_prach_low_power,max_delays_ns,68.68
bluetail_prach_low_power,period_ns,8.68
bluetail_prach_low_power,power_mw,79.5234
bluetail_prach_low_power,setup_slack_ns,0.763269
bluetail_prach_low_power,synth_cells,20869
bluetail_prach_low_power,timed_endpoints,28214
bluetail_prach_low_power,wire_length_um,2.36175e+06
prach_antenna,bench_cycles,161021
prach_antenna,bench_repetition_cycles,14145
prach_antenna,cell_area_um2,253405
prach_antenna,core_area_um2,1.60046e+06
prach_antenna,die_area_um2,1.65896e+06
prach_antenna,excepted_endpoints,0
prach_antenna,exceptions,2
prach_antenna,hold_slack_ns,0.116886
prach_antenna,period_ns,8.68
prach_antenna,power_mw,17.0113
prach_antenna,setup_slack_ns,0.484873
prach_antenna,synth_cells,14469
prach_antenna,timed_endpoints,10607
prach_antenna,wire_length_um,906853
prach_antenna_122,bench_cycles,161052
prach_antenna_122,bench_repetition_cycles,14145
prach_antenna_122,cell_area_um2,255468
prach_antenna_122,core_area_um2,1.60046e+06
prach_antenna_122,die_area_um2,1.65896e+06
prach_antenna_122,excepted_endpoints,0
prach_antenna_122,exceptions,2
prach_antenna_122,hold_slack_ns,0.121697
prach_antenna_122,period_ns,8.138
prach_antenna_122,power_mw,18.0936
prach_antenna_122,setup_slack_ns,0.603843
prach_antenna_122,synth_cells,14554
prach_antenna_122,timed_endpoints,10607
prach_antenna_122,wire_length_um,892583
prach_antenna_compact,bench_cycles,161021
prach_antenna_compact,bench_repetition_cycles,14145
prach_antenna_compact,cell_area_um2,257202
prach_antenna_compact,core_area_um2,1.23283e+06
prach_antenna_compact,die_area_um2,1.28425e+06
prach_antenna_compact,excepted_endpoints,0
prach_antenna_compact,exceptions,2
prach_antenna_compact,hold_slack_ns,0.093987
prach_antenna_compact,period_ns,8.68
prach_antenna_compact,power_mw,9.99812
prach_antenna_compact,setup_slack_ns,0.453247
prach_antenna_compact,synth_cells,14774
prach_antenna_compact,timed_endpoints,10690
prach_antenna_compact,wire_length_um,955280
prach_antenna_low_power,bench_cycles,161021
prach_antenna_low_power,bench_repetition_cycles,14145
prach_antenna_low_power,cell_area_um2,259314
prach_antenna_low_power,core_area_um2,1.60046e+06
prach_antenna_low_power,die_area_um2,1.65896e+06
prach_antenna_low_power,excepted_endpoints,0
prach_antenna_low_power,exceptions,2
prach_antenna_low_power,hold_slack_ns,0.12139
prach_antenna_low_power,period_ns,8.68
prach_antenna_low_power,power_mw,9.6149
prach_antenna_low_power,setup_slack_ns,0.397453
prach_antenna_low_power,synth_cells,14774
prach_antenna_low_power,timed_endpoints,10690
prach_antenna_low_power,wire_length_um,921250
