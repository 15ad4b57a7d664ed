name,figure,value
bluetail_prach,bench_cycles,161021
bluetail_prach,bench_repetition_cycles,14145
bluetail_prach,cell_area_um2,483949
bluetail_prach,core_area_um2,9.87944e+06
bluetail_prach,die_area_um2,9.96495e+06
bluetail_prach,excepted_endpoints,8558
bluetail_prach,exceptions,9
bluetail_prach,hold_slack_ns,0.080749
bluetail_prach,max_delays_ns,68.68
bluetail_prach,period_ns,8.68
bluetail_prach,power_mw,123.789
bluetail_prach,setup_slack_ns,0.727738
bluetail_prach,synth_cells,18732
bluetail_prach,timed_endpoints,27969
bluetail_prach,wire_length_um,2.15446e+06
bluetail_prach_122,bench_cycles,161052
bluetail_prach_122,bench_repetition_cycles,14145
bluetail_prach_122,cell_area_um2,485004
bluetail_prach_122,core_area_um2,9.87944e+06
bluetail_prach_122,die_area_um2,9.96495e+06
bluetail_prach_122,excepted_endpoints,8564
bluetail_prach_122,exceptions,9
bluetail_prach_122,hold_slack_ns,0.07121
bluetail_prach_122,max_delays_ns,68.138
bluetail_prach_122,period_ns,8.138
bluetail_prach_122,power_mw,131.123
bluetail_prach_122,setup_slack_ns,0.39097
bluetail_prach_122,synth_cells,18559
bluetail_prach_122,timed_endpoints,27976
bluetail_prach_122,wire_length_um,2.2928e+06
bluetail_prach_compact,bench_cycles,161021
bluetail_prach_compact,bench_repetition_cycles,14145
bluetail_prach_compact,cell_area_um2,506707
bluetail_prach_compact,core_area_um2,7.53176e+06
bluetail_prach_compact,die_area_um2,7.60644e+06
bluetail_prach_compact,excepted_endpoints,8580
bluetail_prach_compact,exceptions,9
bluetail_prach_compact,hold_slack_ns,0.107175
bluetail_prach_compact,max_delays_ns,68.68
bluetail_prach_compact,period_ns,8.68
bluetail_prach_compact,power_mw,79.7398
bluetail_prach_compact,setup_slack_ns,0.327457
bluetail_prach_compact,synth_cells,19321
bluetail_prach_compact,timed_endpoints,28214
bluetail_prach_compact,wire_length_um,2.19935e+06
bluetail_prach_low_power,bench_cycles,161021
bluetail_prach_low_power,bench_repetition_cycles,14145
bluetail_prach_low_power,cell_area_um2,511666
bluetail_prach_low_power,core_area_um2,9.87944e+06
bluetail_prach_low_power,die_area_um2,9.96495e+06
bluetail_prach_low_power,excepted_endpoints,8580
bluetail_prach_low_power,exceptions,9
bluetail_prach_low_power,hold_slack_ns,0.123011
bluetail_prach_low_power,max_delays_ns,68.68
bluetail_prach_low_power,period_ns,8.68
bluetail_prach_low_power,power_mw,80.0337
bluetail_prach_low_power,setup_slack_ns,0.370698
bluetail_prach_low_power,synth_cells,19321
bluetail_prach_low_power,timed_endpoints,28214
bluetail_prach_low_power,wire_length_um,2.33168e+06
bluetail_prach_metal_eco,bench_cycles,161021
bluetail_prach_metal_eco,bench_repetition_cycles,14145
bluetail_prach_metal_eco,cell_area_um2,483949
bluetail_prach_metal_eco,core_area_um2,9.87944e+06
bluetail_prach_metal_eco,die_area_um2,9.96495e+06
bluetail_prach_metal_eco,excepted_endpoints,8562
bluetail_prach_metal_eco,exceptions,9
bluetail_prach_metal_eco,hold_slack_ns,0.080684
bluetail_prach_metal_eco,max_delays_ns,68.68
bluetail_prach_metal_eco,period_ns,8.68
bluetail_prach_metal_eco,power_mw,123.79
bluetail_prach_metal_eco,setup_slack_ns,0.726434
bluetail_prach_metal_eco,synth_cells,18783
bluetail_prach_metal_eco,timed_endpoints,27973
bluetail_prach_metal_eco,wire_length_um,2.15835e+06
prach_antenna,bench_cycles,161021
prach_antenna,bench_repetition_cycles,14145
prach_antenna,cell_area_um2,253330
prach_antenna,core_area_um2,1.60046e+06
prach_antenna,die_area_um2,1.65896e+06
prach_antenna,excepted_endpoints,0
prach_antenna,exceptions,2
prach_antenna,hold_slack_ns,0.116362
prach_antenna,period_ns,8.68
prach_antenna,power_mw,17.0382
prach_antenna,setup_slack_ns,0.44566
prach_antenna,synth_cells,14487
prach_antenna,timed_endpoints,10607
prach_antenna,wire_length_um,895940
prach_antenna_122,bench_cycles,161052
prach_antenna_122,bench_repetition_cycles,14145
prach_antenna_122,cell_area_um2,252975
prach_antenna_122,core_area_um2,1.60046e+06
prach_antenna_122,die_area_um2,1.65896e+06
prach_antenna_122,excepted_endpoints,0
prach_antenna_122,exceptions,2
prach_antenna_122,hold_slack_ns,0.118157
prach_antenna_122,period_ns,8.138
prach_antenna_122,power_mw,18.3291
prach_antenna_122,setup_slack_ns,0.30365
prach_antenna_122,synth_cells,14659
prach_antenna_122,timed_endpoints,10607
prach_antenna_122,wire_length_um,901753
prach_antenna_compact,bench_cycles,161021
prach_antenna_compact,bench_repetition_cycles,14145
prach_antenna_compact,cell_area_um2,257048
prach_antenna_compact,core_area_um2,1.23283e+06
prach_antenna_compact,die_area_um2,1.28425e+06
prach_antenna_compact,excepted_endpoints,0
prach_antenna_compact,exceptions,2
prach_antenna_compact,hold_slack_ns,0.114432
prach_antenna_compact,period_ns,8.68
prach_antenna_compact,power_mw,9.65459
prach_antenna_compact,setup_slack_ns,0.680966
prach_antenna_compact,synth_cells,14711
prach_antenna_compact,timed_endpoints,10690
prach_antenna_compact,wire_length_um,908685
prach_antenna_low_power,bench_cycles,161021
prach_antenna_low_power,bench_repetition_cycles,14145
prach_antenna_low_power,cell_area_um2,260755
prach_antenna_low_power,core_area_um2,1.60046e+06
prach_antenna_low_power,die_area_um2,1.65896e+06
prach_antenna_low_power,excepted_endpoints,0
prach_antenna_low_power,exceptions,2
prach_antenna_low_power,hold_slack_ns,0.10924
prach_antenna_low_power,period_ns,8.68
prach_antenna_low_power,power_mw,9.53847
prach_antenna_low_power,setup_slack_ns,0.195043
prach_antenna_low_power,synth_cells,14711
prach_antenna_low_power,timed_endpoints,10690
prach_antenna_low_power,wire_length_um,939817
