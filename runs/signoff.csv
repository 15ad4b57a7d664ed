name,figure,value
bluetail_prach,bench_cycles,161021
bluetail_prach,bench_repetition_cycles,14145
bluetail_prach,cell_area_um2,484178
bluetail_prach,core_area_um2,9.87944e+06
bluetail_prach,die_area_um2,9.96495e+06
bluetail_prach,excepted_endpoints,8314
bluetail_prach,exceptions,8
bluetail_prach,hold_slack_ns,0.107345
bluetail_prach,max_delays_ns,68.68
bluetail_prach,period_ns,8.68
bluetail_prach,power_mw,122.223
bluetail_prach,setup_slack_ns,0.882899
bluetail_prach,synth_cells,18732
bluetail_prach,timed_endpoints,24064
bluetail_prach,wire_length_um,2.15833e+06
prach_antenna,bench_cycles,161021
prach_antenna,bench_repetition_cycles,14145
prach_antenna,cell_area_um2,253330
prach_antenna,core_area_um2,1.60046e+06
prach_antenna,die_area_um2,1.65896e+06
prach_antenna,excepted_endpoints,0
prach_antenna,exceptions,2
prach_antenna,hold_slack_ns,0.143903
prach_antenna,period_ns,8.68
prach_antenna,power_mw,16.7426
prach_antenna,setup_slack_ns,0.546839
prach_antenna,synth_cells,14487
prach_antenna,timed_endpoints,9140
prach_antenna,wire_length_um,895940
