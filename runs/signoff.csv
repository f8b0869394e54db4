name,figure,value
prs_engine,bench_hdr_per_kcycle,1000
prs_engine,bench_window_end_ns,5892
prs_engine,bench_window_start_ns,3066
prs_engine,cell_area_um2,2390.68
prs_engine,core_area_um2,11700.4
prs_engine,die_area_um2,12695.8
prs_engine,excepted_endpoints,0
prs_engine,exceptions,2
prs_engine,hold_slack_ns,0.008409
prs_engine,period_ns,0.941176
prs_engine,power_mw,25.4058
prs_engine,setup_slack_ns,0.050601
prs_engine,synth_cells,9188
prs_engine,timed_endpoints,32202
prs_engine,wire_length_um,129906
prs_engine_eco,bench_hdr_per_kcycle,1000
prs_engine_eco,bench_window_end_ns,5892
prs_engine_eco,bench_window_start_ns,3066
prs_engine_eco,cell_area_um2,2392.74
prs_engine_eco,core_area_um2,11700.4
prs_engine_eco,die_area_um2,12695.8
prs_engine_eco,excepted_endpoints,0
prs_engine_eco,exceptions,2
prs_engine_eco,hold_slack_ns,0.008525
prs_engine_eco,period_ns,0.941176
prs_engine_eco,power_mw,25.4599
prs_engine_eco,setup_slack_ns,0.049789
prs_engine_eco,synth_cells,9292
prs_engine_eco,timed_endpoints,32202
prs_engine_eco,wire_length_um,130254
prs_engine_f1125,bench_hdr_per_kcycle,1000
prs_engine_f1125,bench_window_end_ns,5693
prs_engine_f1125,bench_window_start_ns,3029
prs_engine_f1125,cell_area_um2,2391.11
prs_engine_f1125,core_area_um2,11700.4
prs_engine_f1125,die_area_um2,12695.8
prs_engine_f1125,excepted_endpoints,0
prs_engine_f1125,exceptions,2
prs_engine_f1125,hold_slack_ns,0.008107
prs_engine_f1125,period_ns,0.888888
prs_engine_f1125,power_mw,26.7012
prs_engine_f1125,setup_slack_ns,0.025678
prs_engine_f1125,synth_cells,9277
prs_engine_f1125,timed_endpoints,32202
prs_engine_f1125,wire_length_um,130512
prs_top,bench_hdr_per_kcycle,1000
prs_top,bench_window_end_ns,5892
prs_top,bench_window_start_ns,3066
prs_top,cell_area_um2,5876.6
prs_top,core_area_um2,150702
prs_top,die_area_um2,150702
prs_top,excepted_endpoints,772
prs_top,exceptions,14
prs_top,hold_slack_ns,0.005252
prs_top,max_delays_ns,6.84118
prs_top,period_ns,0.941176
prs_top,power_mw,220.157
prs_top,setup_slack_ns,0.004734
prs_top,synth_cells,19119
prs_top,timed_endpoints,68390
prs_top,wire_length_um,724112
prs_top_eco,bench_hdr_per_kcycle,1000
prs_top_eco,bench_window_end_ns,5892
prs_top_eco,bench_window_start_ns,3066
prs_top_eco,cell_area_um2,5912.15
prs_top_eco,core_area_um2,150702
prs_top_eco,die_area_um2,150702
prs_top_eco,excepted_endpoints,772
prs_top_eco,exceptions,14
prs_top_eco,hold_slack_ns,0.001399
prs_top_eco,max_delays_ns,6.84118
prs_top_eco,period_ns,0.941176
prs_top_eco,power_mw,220.735
prs_top_eco,setup_slack_ns,0.004723
prs_top_eco,synth_cells,19731
prs_top_eco,timed_endpoints,68390
prs_top_eco,wire_length_um,724628
prs_top_f1125,bench_hdr_per_kcycle,1000
prs_top_f1125,bench_window_end_ns,5693
prs_top_f1125,bench_window_start_ns,3029
prs_top_f1125,cell_area_um2,5842.59
prs_top_f1125,core_area_um2,150702
prs_top_f1125,die_area_um2,150702
prs_top_f1125,excepted_endpoints,784
prs_top_f1125,exceptions,14
prs_top_f1125,hold_slack_ns,0.001287
prs_top_f1125,max_delays_ns,6.78889
prs_top_f1125,period_ns,0.888888
prs_top_f1125,power_mw,232.57
prs_top_f1125,setup_slack_ns,-0.007198
prs_top_f1125,synth_cells,19117
prs_top_f1125,timed_endpoints,68390
prs_top_f1125,wire_length_um,750919
