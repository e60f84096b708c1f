name,figure,value
cpr_subcarrier,bench_cycles,6698
cpr_subcarrier,bench_symbols_per_cycle,32
cpr_subcarrier,cell_area_um2,2268.01
cpr_subcarrier,core_area_um2,4979.16
cpr_subcarrier,die_area_um2,5140.76
cpr_subcarrier,excepted_endpoints,0
cpr_subcarrier,exceptions,4
cpr_subcarrier,hold_slack_ns,0.009235
cpr_subcarrier,period_ns,1
cpr_subcarrier,power_mw,21.9997
cpr_subcarrier,setup_slack_ns,0.045453
cpr_subcarrier,synth_cells,13399
cpr_subcarrier,timed_endpoints,16822
cpr_subcarrier,wire_length_um,59419.5
cpr_subcarrier_1100,bench_cycles,6768
cpr_subcarrier_1100,bench_symbols_per_cycle,32
cpr_subcarrier_1100,cell_area_um2,2247.43
cpr_subcarrier_1100,core_area_um2,4979.16
cpr_subcarrier_1100,die_area_um2,5140.76
cpr_subcarrier_1100,excepted_endpoints,0
cpr_subcarrier_1100,exceptions,4
cpr_subcarrier_1100,hold_slack_ns,0.007835
cpr_subcarrier_1100,period_ns,0.909
cpr_subcarrier_1100,power_mw,24.1479
cpr_subcarrier_1100,setup_slack_ns,0.029286
cpr_subcarrier_1100,synth_cells,12936
cpr_subcarrier_1100,timed_endpoints,16822
cpr_subcarrier_1100,wire_length_um,57995.4
cpr_subcarrier_lp,bench_cycles,6864
cpr_subcarrier_lp,bench_symbols_per_cycle,32
cpr_subcarrier_lp,cell_area_um2,2222.72
cpr_subcarrier_lp,core_area_um2,4979.16
cpr_subcarrier_lp,die_area_um2,5140.76
cpr_subcarrier_lp,excepted_endpoints,0
cpr_subcarrier_lp,exceptions,4
cpr_subcarrier_lp,hold_slack_ns,0.009798
cpr_subcarrier_lp,logic_power_mw,9.67343
cpr_subcarrier_lp,period_ns,1
cpr_subcarrier_lp,power_mw,20.8336
cpr_subcarrier_lp,setup_slack_ns,0.030287
cpr_subcarrier_lp,synth_cells,12671
cpr_subcarrier_lp,timed_endpoints,16993
cpr_subcarrier_lp,wire_length_um,57366.8
cpr_subcarrier_spare,bench_cycles,6864
cpr_subcarrier_spare,bench_symbols_per_cycle,32
cpr_subcarrier_spare,cell_area_um2,2266.46
cpr_subcarrier_spare,core_area_um2,4979.16
cpr_subcarrier_spare,die_area_um2,5140.76
cpr_subcarrier_spare,excepted_endpoints,0
cpr_subcarrier_spare,exceptions,4
cpr_subcarrier_spare,hold_slack_ns,0.009796
cpr_subcarrier_spare,logic_power_mw,9.67451
cpr_subcarrier_spare,period_ns,1
cpr_subcarrier_spare,power_mw,20.8348
cpr_subcarrier_spare,setup_slack_ns,0.030277
cpr_subcarrier_spare,synth_cells,12671
cpr_subcarrier_spare,timed_endpoints,16993
cpr_subcarrier_spare,wire_length_um,57663.4
slioch_cpr,bench_cycles,6698
slioch_cpr,bench_symbols_per_cycle,32
slioch_cpr,cell_area_um2,3302.5
slioch_cpr,core_area_um2,58880.9
slioch_cpr,die_area_um2,59198.1
slioch_cpr,excepted_endpoints,2392
slioch_cpr,exceptions,17
slioch_cpr,hold_slack_ns,0.005902
slioch_cpr,max_delays_ns,31
slioch_cpr,period_ns,1
slioch_cpr,power_mw,190.257
slioch_cpr,setup_slack_ns,0.068911
slioch_cpr,synth_cells,9724
slioch_cpr,timed_endpoints,26651
slioch_cpr,wire_length_um,266360
slioch_cpr_1100,bench_cycles,6949
slioch_cpr_1100,bench_symbols_per_cycle,32
slioch_cpr_1100,cell_area_um2,3423.84
slioch_cpr_1100,core_area_um2,58880.9
slioch_cpr_1100,die_area_um2,59198.1
slioch_cpr_1100,excepted_endpoints,2496
slioch_cpr_1100,exceptions,17
slioch_cpr_1100,hold_slack_ns,0.004441
slioch_cpr_1100,max_delays_ns,30.909
slioch_cpr_1100,period_ns,0.909
slioch_cpr_1100,power_mw,209.847
slioch_cpr_1100,setup_slack_ns,0.070245
slioch_cpr_1100,synth_cells,9940
slioch_cpr_1100,timed_endpoints,27005
slioch_cpr_1100,wire_length_um,263486
slioch_cpr_eco,bench_cycles,6864
slioch_cpr_eco,bench_symbols_per_cycle,32
slioch_cpr_eco,cell_area_um2,3348.47
slioch_cpr_eco,core_area_um2,58880.9
slioch_cpr_eco,die_area_um2,59198.1
slioch_cpr_eco,excepted_endpoints,2496
slioch_cpr_eco,exceptions,17
slioch_cpr_eco,hold_slack_ns,0.005974
slioch_cpr_eco,max_delays_ns,31
slioch_cpr_eco,period_ns,1
slioch_cpr_eco,power_mw,190.166
slioch_cpr_eco,setup_slack_ns,0.068912
slioch_cpr_eco,synth_cells,9988
slioch_cpr_eco,timed_endpoints,27005
slioch_cpr_eco,wire_length_um,271197
slioch_cpr_fix,bench_cycles,6864
slioch_cpr_fix,bench_symbols_per_cycle,32
slioch_cpr_fix,cell_area_um2,3244.53
slioch_cpr_fix,core_area_um2,58880.9
slioch_cpr_fix,die_area_um2,59198.1
slioch_cpr_fix,excepted_endpoints,5018
slioch_cpr_fix,exceptions,17
slioch_cpr_fix,hold_slack_ns,0.002548
slioch_cpr_fix,max_delays_ns,31
slioch_cpr_fix,own_power_mw,11.7322
slioch_cpr_fix,period_ns,1
slioch_cpr_fix,power_mw,178.404
slioch_cpr_fix,setup_slack_ns,0.05043
slioch_cpr_fix,synth_cells,9396
slioch_cpr_fix,timed_endpoints,27016
slioch_cpr_fix,wire_length_um,276916
slioch_cpr_lp,bench_cycles,6864
slioch_cpr_lp,bench_symbols_per_cycle,32
slioch_cpr_lp,cell_area_um2,3179.56
slioch_cpr_lp,core_area_um2,58880.9
slioch_cpr_lp,die_area_um2,59198.1
slioch_cpr_lp,excepted_endpoints,5038
slioch_cpr_lp,exceptions,17
slioch_cpr_lp,hold_slack_ns,0.002563
slioch_cpr_lp,max_delays_ns,31
slioch_cpr_lp,own_power_mw,11.7275
slioch_cpr_lp,period_ns,1
slioch_cpr_lp,power_mw,178.399
slioch_cpr_lp,setup_slack_ns,0.05129
slioch_cpr_lp,synth_cells,9369
slioch_cpr_lp,timed_endpoints,27038
slioch_cpr_lp,wire_length_um,274776
slioch_cpr_metal,bench_cycles,6864
slioch_cpr_metal,bench_symbols_per_cycle,32
slioch_cpr_metal,cell_area_um2,3244.15
slioch_cpr_metal,core_area_um2,58880.9
slioch_cpr_metal,die_area_um2,59198.1
slioch_cpr_metal,excepted_endpoints,5052
slioch_cpr_metal,exceptions,17
slioch_cpr_metal,hold_slack_ns,0.002547
slioch_cpr_metal,max_delays_ns,31
slioch_cpr_metal,own_power_mw,11.7317
slioch_cpr_metal,period_ns,1
slioch_cpr_metal,power_mw,178.404
slioch_cpr_metal,setup_slack_ns,0.05043
slioch_cpr_metal,synth_cells,9367
slioch_cpr_metal,timed_endpoints,27044
slioch_cpr_metal,wire_length_um,276697
slioch_cpr_spare,bench_cycles,6864
slioch_cpr_spare,bench_symbols_per_cycle,32
slioch_cpr_spare,cell_area_um2,3244.15
slioch_cpr_spare,core_area_um2,58880.9
slioch_cpr_spare,die_area_um2,59198.1
slioch_cpr_spare,excepted_endpoints,5046
slioch_cpr_spare,exceptions,17
slioch_cpr_spare,hold_slack_ns,0.002553
slioch_cpr_spare,max_delays_ns,31
slioch_cpr_spare,own_power_mw,11.7295
slioch_cpr_spare,period_ns,1
slioch_cpr_spare,power_mw,178.402
slioch_cpr_spare,setup_slack_ns,0.050431
slioch_cpr_spare,synth_cells,9458
slioch_cpr_spare,timed_endpoints,27042
slioch_cpr_spare,wire_length_um,276454
