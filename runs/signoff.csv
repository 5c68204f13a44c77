name,figure,value
fluke_corr,bench_period_cycles,5683
fluke_corr,cell_area_um2,5911.14
fluke_corr,core_area_um2,29863
fluke_corr,die_area_um2,31418.3
fluke_corr,excepted_endpoints,1168
fluke_corr,exceptions,28
fluke_corr,hold_slack_ns,0.012099
fluke_corr,max_delays_ns,1
fluke_corr,period_ns,1
fluke_corr,power_mw,63.5862
fluke_corr,setup_slack_ns,0.033095
fluke_corr,synth_cells,32445
fluke_corr,timed_endpoints,43620
fluke_corr,wire_length_um,482313
fluke_corr_1100,bench_period_cycles,5683
fluke_corr_1100,cell_area_um2,6038.63
fluke_corr_1100,core_area_um2,29863
fluke_corr_1100,die_area_um2,31418.3
fluke_corr_1100,excepted_endpoints,1380
fluke_corr_1100,exceptions,28
fluke_corr_1100,hold_slack_ns,0.009405
fluke_corr_1100,max_delays_ns,1
fluke_corr_1100,period_ns,0.909
fluke_corr_1100,power_mw,66.8545
fluke_corr_1100,setup_slack_ns,0.002665
fluke_corr_1100,synth_cells,33348
fluke_corr_1100,timed_endpoints,44016
fluke_corr_1100,wire_length_um,493928
fluke_corr_eco,bench_period_cycles,5683
fluke_corr_eco,cell_area_um2,5972.67
fluke_corr_eco,core_area_um2,29863
fluke_corr_eco,die_area_um2,31418.3
fluke_corr_eco,excepted_endpoints,1382
fluke_corr_eco,exceptions,28
fluke_corr_eco,hold_slack_ns,0.012098
fluke_corr_eco,max_delays_ns,1
fluke_corr_eco,period_ns,1
fluke_corr_eco,power_mw,63.7546
fluke_corr_eco,setup_slack_ns,0.019026
fluke_corr_eco,synth_cells,34504
fluke_corr_eco,timed_endpoints,44017
fluke_corr_eco,wire_length_um,500322
fluke_corr_lp,bench_period_cycles,5683
fluke_corr_lp,bench_steady_from_ns,58469.5
fluke_corr_lp,bench_steady_to_ns,103934
fluke_corr_lp,cell_area_um2,6111.05
fluke_corr_lp,core_area_um2,29863
fluke_corr_lp,die_area_um2,31418.3
fluke_corr_lp,excepted_endpoints,1402
fluke_corr_lp,exceptions,28
fluke_corr_lp,hold_slack_ns,0.010975
fluke_corr_lp,max_delays_ns,1
fluke_corr_lp,period_ns,1
fluke_corr_lp,power_mw,60.8918
fluke_corr_lp,setup_slack_ns,0.02651
fluke_corr_lp,synth_cells,32626
fluke_corr_lp,timed_endpoints,44049
fluke_corr_lp,wire_length_um,497867
fluke_corr_narrow,bench_period_cycles,5683
fluke_corr_narrow,bench_steady_from_ns,58469.5
fluke_corr_narrow,bench_steady_to_ns,103934
fluke_corr_narrow,cell_area_um2,6070.56
fluke_corr_narrow,core_area_um2,25279.4
fluke_corr_narrow,die_area_um2,26688.9
fluke_corr_narrow,excepted_endpoints,1402
fluke_corr_narrow,exceptions,28
fluke_corr_narrow,hold_slack_ns,0.012331
fluke_corr_narrow,max_delays_ns,1
fluke_corr_narrow,period_ns,1
fluke_corr_narrow,power_mw,60.4548
fluke_corr_narrow,setup_slack_ns,0.019579
fluke_corr_narrow,synth_cells,32626
fluke_corr_narrow,timed_endpoints,44049
fluke_corr_narrow,wire_length_um,471322
