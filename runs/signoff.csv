name,figure,value
fold_engine,bench_cycles_per_kbase,2036
fold_engine,bench_drain_cycles_per_kbase,2364
fold_engine,cell_area_um2,7154.58
fold_engine,core_area_um2,28934
fold_engine,die_area_um2,29673.5
fold_engine,excepted_endpoints,0
fold_engine,exceptions,2
fold_engine,hold_slack_ns,0.00445
fold_engine,period_ns,0.909
fold_engine,power_mw,62.5227
fold_engine,setup_slack_ns,-0.001494
fold_engine,synth_cells,47727
fold_engine,timed_endpoints,33564
fold_engine,wire_length_um,323238
