name,figure,value
ccs_top,bench_cycles_per_kbase,2021
ccs_top,bench_drain_cycles_per_kbase,2345
ccs_top,bench_equal_ends_cycles_per_kbase,2096
ccs_top,cell_area_um2,3286.16
ccs_top,core_area_um2,160439
ccs_top,die_area_um2,163920
ccs_top,excepted_endpoints,0
ccs_top,exceptions,2
ccs_top,hold_slack_ns,0.008611
ccs_top,period_ns,0.909
ccs_top,power_mw,288.434
ccs_top,setup_slack_ns,0.013833
ccs_top,synth_cells,12210
ccs_top,timed_endpoints,16472
ccs_top,wire_length_um,551084
ccs_top_eco,bench_cycles_per_kbase,2021
ccs_top_eco,bench_equal_ends_cycles_per_kbase,2096
ccs_top_eco,cell_area_um2,3305.8
ccs_top_eco,core_area_um2,160439
ccs_top_eco,die_area_um2,163920
ccs_top_eco,excepted_endpoints,0
ccs_top_eco,exceptions,2
ccs_top_eco,hold_slack_ns,0.008611
ccs_top_eco,period_ns,0.909
ccs_top_eco,power_mw,287.85
ccs_top_eco,setup_slack_ns,0.012694
ccs_top_eco,synth_cells,12331
ccs_top_eco,timed_endpoints,16632
ccs_top_eco,wire_length_um,556767
fold_engine,bench_cycles_per_kbase,2021
fold_engine,bench_drain_cycles_per_kbase,2345
fold_engine,bench_equal_ends_cycles_per_kbase,2096
fold_engine,cell_area_um2,8232.93
fold_engine,core_area_um2,29859.8
fold_engine,die_area_um2,30611
fold_engine,excepted_endpoints,0
fold_engine,exceptions,2
fold_engine,hold_slack_ns,0.008276
fold_engine,period_ns,0.909
fold_engine,power_mw,64.2886
fold_engine,setup_slack_ns,0.002235
fold_engine,synth_cells,52410
fold_engine,timed_endpoints,34308
fold_engine,wire_length_um,377571
fold_engine_eco,bench_cycles_per_kbase,2021
fold_engine_eco,bench_equal_ends_cycles_per_kbase,2096
fold_engine_eco,cell_area_um2,8270.72
fold_engine_eco,core_area_um2,29859.8
fold_engine_eco,die_area_um2,30611
fold_engine_eco,excepted_endpoints,0
fold_engine_eco,exceptions,2
fold_engine_eco,hold_slack_ns,0.007505
fold_engine_eco,period_ns,0.909
fold_engine_eco,power_mw,64.1371
fold_engine_eco,setup_slack_ns,0.001745
fold_engine_eco,synth_cells,52617
fold_engine_eco,timed_endpoints,34424
fold_engine_eco,wire_length_um,379480
