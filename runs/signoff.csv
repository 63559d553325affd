name,figure,value
bojnice_eq,bench_latency_cycles,8
bojnice_eq,bench_symbols_per_cycle,8
bojnice_eq,cell_area_um2,2026.52
bojnice_eq,core_area_um2,73350.7
bojnice_eq,die_area_um2,74529.2
bojnice_eq,excepted_endpoints,0
bojnice_eq,exceptions,2
bojnice_eq,hold_slack_ns,0.003992
bojnice_eq,period_ns,0.9475
bojnice_eq,power_mw,277.727
bojnice_eq,setup_slack_ns,0.016684
bojnice_eq,synth_cells,9085
bojnice_eq,timed_endpoints,15304
bojnice_eq,wire_length_um,295028
bojnice_eq_eco,bench_latency_cycles,8
bojnice_eq_eco,bench_symbols_per_cycle,8
bojnice_eq_eco,cell_area_um2,2026.52
bojnice_eq_eco,core_area_um2,73350.7
bojnice_eq_eco,die_area_um2,74529.2
bojnice_eq_eco,eco_cells,0
bojnice_eq_eco,excepted_endpoints,0
bojnice_eq_eco,exceptions,2
bojnice_eq_eco,hold_slack_ns,0.003992
bojnice_eq_eco,period_ns,0.9475
bojnice_eq_eco,power_mw,278.111
bojnice_eq_eco,setup_slack_ns,0.016684
bojnice_eq_eco,synth_cells,9085
bojnice_eq_eco,timed_endpoints,15304
bojnice_eq_eco,wire_length_um,295028
bojnice_eq_fast,bench_latency_cycles,8
bojnice_eq_fast,bench_symbols_per_cycle,8
bojnice_eq_fast,cell_area_um2,2150.55
bojnice_eq_fast,core_area_um2,73350.7
bojnice_eq_fast,die_area_um2,74529.2
bojnice_eq_fast,excepted_endpoints,0
bojnice_eq_fast,exceptions,2
bojnice_eq_fast,hold_slack_ns,0.008716
bojnice_eq_fast,period_ns,0.9024
bojnice_eq_fast,power_mw,292.966
bojnice_eq_fast,setup_slack_ns,0.013714
bojnice_eq_fast,synth_cells,9132
bojnice_eq_fast,timed_endpoints,15304
bojnice_eq_fast,wire_length_um,313661
bojnice_eq_fast_eco,bench_latency_cycles,8
bojnice_eq_fast_eco,bench_symbols_per_cycle,8
bojnice_eq_fast_eco,cell_area_um2,2150.55
bojnice_eq_fast_eco,core_area_um2,73350.7
bojnice_eq_fast_eco,die_area_um2,74529.2
bojnice_eq_fast_eco,eco_cells,0
bojnice_eq_fast_eco,excepted_endpoints,0
bojnice_eq_fast_eco,exceptions,2
bojnice_eq_fast_eco,hold_slack_ns,0.008716
bojnice_eq_fast_eco,period_ns,0.9024
bojnice_eq_fast_eco,power_mw,293.943
bojnice_eq_fast_eco,setup_slack_ns,0.013714
bojnice_eq_fast_eco,synth_cells,9132
bojnice_eq_fast_eco,timed_endpoints,15304
bojnice_eq_fast_eco,wire_length_um,313661
bojnice_eq_short,bench_latency_cycles,8
bojnice_eq_short,bench_symbols_per_cycle,8
bojnice_eq_short,cell_area_um2,2245.04
bojnice_eq_short,core_area_um2,71922.1
bojnice_eq_short,die_area_um2,73141.7
bojnice_eq_short,excepted_endpoints,0
bojnice_eq_short,exceptions,2
bojnice_eq_short,hold_slack_ns,0.009037
bojnice_eq_short,period_ns,0.9475
bojnice_eq_short,power_mw,280.095
bojnice_eq_short,setup_slack_ns,0.01969
bojnice_eq_short,synth_cells,9085
bojnice_eq_short,timed_endpoints,15304
bojnice_eq_short,wire_length_um,307800
eq_lane,bench_latency_cycles,8
eq_lane,bench_symbols_per_cycle,8
eq_lane,cell_area_um2,1220.19
eq_lane,core_area_um2,11010.8
eq_lane,die_area_um2,11477.4
eq_lane,excepted_endpoints,0
eq_lane,exceptions,2
eq_lane,hold_slack_ns,0.009703
eq_lane,period_ns,0.9475
eq_lane,power_mw,58.5453
eq_lane,setup_slack_ns,0.036056
eq_lane,synth_cells,5876
eq_lane,timed_endpoints,9736
eq_lane,wire_length_um,130245
eq_lane_eco,bench_latency_cycles,8
eq_lane_eco,bench_symbols_per_cycle,8
eq_lane_eco,cell_area_um2,1220.19
eq_lane_eco,core_area_um2,11010.8
eq_lane_eco,die_area_um2,11477.4
eq_lane_eco,eco_cells,0
eq_lane_eco,excepted_endpoints,0
eq_lane_eco,exceptions,2
eq_lane_eco,hold_slack_ns,0.009703
eq_lane_eco,period_ns,0.9475
eq_lane_eco,power_mw,58.5453
eq_lane_eco,setup_slack_ns,0.036056
eq_lane_eco,synth_cells,5876
eq_lane_eco,timed_endpoints,9736
eq_lane_eco,wire_length_um,130245
eq_lane_fast,bench_latency_cycles,8
eq_lane_fast,bench_symbols_per_cycle,8
eq_lane_fast,cell_area_um2,1236.72
eq_lane_fast,core_area_um2,11010.8
eq_lane_fast,die_area_um2,11477.4
eq_lane_fast,excepted_endpoints,0
eq_lane_fast,exceptions,2
eq_lane_fast,hold_slack_ns,0.010887
eq_lane_fast,period_ns,0.9024
eq_lane_fast,power_mw,61.4523
eq_lane_fast,setup_slack_ns,0.033413
eq_lane_fast,synth_cells,5690
eq_lane_fast,timed_endpoints,9752
eq_lane_fast,wire_length_um,132958
eq_lane_fast_eco,bench_latency_cycles,8
eq_lane_fast_eco,bench_symbols_per_cycle,8
eq_lane_fast_eco,cell_area_um2,1236.72
eq_lane_fast_eco,core_area_um2,11010.8
eq_lane_fast_eco,die_area_um2,11477.4
eq_lane_fast_eco,eco_cells,0
eq_lane_fast_eco,excepted_endpoints,0
eq_lane_fast_eco,exceptions,2
eq_lane_fast_eco,hold_slack_ns,0.010887
eq_lane_fast_eco,period_ns,0.9024
eq_lane_fast_eco,power_mw,61.4523
eq_lane_fast_eco,setup_slack_ns,0.033413
eq_lane_fast_eco,synth_cells,5690
eq_lane_fast_eco,timed_endpoints,9752
eq_lane_fast_eco,wire_length_um,132958
eq_lane_short,bench_latency_cycles,8
eq_lane_short,bench_symbols_per_cycle,8
eq_lane_short,cell_area_um2,1246.07
eq_lane_short,core_area_um2,10992.2
eq_lane_short,die_area_um2,11463.4
eq_lane_short,excepted_endpoints,0
eq_lane_short,exceptions,2
eq_lane_short,hold_slack_ns,0.009589
eq_lane_short,period_ns,0.9475
eq_lane_short,power_mw,58.7762
eq_lane_short,setup_slack_ns,0.038322
eq_lane_short,synth_cells,5876
eq_lane_short,timed_endpoints,9760
eq_lane_short,wire_length_um,148046
eq_train,bench_latency_cycles,8
eq_train,bench_symbols_per_cycle,8
eq_train,cell_area_um2,3525.17
eq_train,core_area_um2,11018.3
eq_train,die_area_um2,11686.4
eq_train,excepted_endpoints,0
eq_train,exceptions,2
eq_train,hold_slack_ns,0.006754
eq_train,period_ns,0.9475
eq_train,power_mw,31.1914
eq_train,setup_slack_ns,0.05058
eq_train,synth_cells,16421
eq_train,timed_endpoints,26504
eq_train,wire_length_um,286177
eq_train_eco,bench_latency_cycles,8
eq_train_eco,bench_symbols_per_cycle,8
eq_train_eco,cell_area_um2,3525.17
eq_train_eco,core_area_um2,11018.3
eq_train_eco,die_area_um2,11686.4
eq_train_eco,eco_cells,0
eq_train_eco,excepted_endpoints,0
eq_train_eco,exceptions,2
eq_train_eco,hold_slack_ns,0.006836
eq_train_eco,period_ns,0.9475
eq_train_eco,power_mw,31.5757
eq_train_eco,setup_slack_ns,0.049917
eq_train_eco,synth_cells,16632
eq_train_eco,timed_endpoints,26548
eq_train_eco,wire_length_um,297582
eq_train_fast,bench_latency_cycles,8
eq_train_fast,bench_symbols_per_cycle,8
eq_train_fast,cell_area_um2,3532.4
eq_train_fast,core_area_um2,11018.3
eq_train_fast,die_area_um2,11686.4
eq_train_fast,excepted_endpoints,0
eq_train_fast,exceptions,2
eq_train_fast,hold_slack_ns,0.008945
eq_train_fast,period_ns,0.9024
eq_train_fast,power_mw,32.8374
eq_train_fast,setup_slack_ns,0.022356
eq_train_fast,synth_cells,16750
eq_train_fast,timed_endpoints,26536
eq_train_fast,wire_length_um,289393
eq_train_fast_eco,bench_latency_cycles,8
eq_train_fast_eco,bench_symbols_per_cycle,8
eq_train_fast_eco,cell_area_um2,3532.4
eq_train_fast_eco,core_area_um2,11018.3
eq_train_fast_eco,die_area_um2,11686.4
eq_train_fast_eco,eco_cells,0
eq_train_fast_eco,excepted_endpoints,0
eq_train_fast_eco,exceptions,2
eq_train_fast_eco,hold_slack_ns,0.009617
eq_train_fast_eco,period_ns,0.9024
eq_train_fast_eco,power_mw,33.246
eq_train_fast_eco,setup_slack_ns,0.022135
eq_train_fast_eco,synth_cells,16721
eq_train_fast_eco,timed_endpoints,26548
eq_train_fast_eco,wire_length_um,301657
eq_train_short,bench_latency_cycles,8
eq_train_short,bench_symbols_per_cycle,8
eq_train_short,cell_area_um2,3477.14
eq_train_short,core_area_um2,10959.5
eq_train_short,die_area_um2,11477.4
eq_train_short,excepted_endpoints,0
eq_train_short,exceptions,2
eq_train_short,hold_slack_ns,0.008674
eq_train_short,period_ns,0.9475
eq_train_short,power_mw,31.2563
eq_train_short,setup_slack_ns,0.042593
eq_train_short,synth_cells,16632
eq_train_short,timed_endpoints,26560
eq_train_short,wire_length_um,265165
