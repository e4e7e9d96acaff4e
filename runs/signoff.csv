name,figure,value
rpe_engine,bench_decision_cycles,16
rpe_engine,bench_scan_bytes_per_cycle,4
rpe_engine,cell_area_um2,3372.14
rpe_engine,core_area_um2,18742.4
rpe_engine,die_area_um2,21783.2
rpe_engine,excepted_endpoints,0
rpe_engine,exceptions,4
rpe_engine,hold_slack_ns,0.010341
rpe_engine,period_ns,1.25
rpe_engine,power_mw,49.2113
rpe_engine,setup_slack_ns,0.14617
rpe_engine,synth_cells,17592
rpe_engine,timed_endpoints,21216
rpe_engine,wire_length_um,263031
rpe_engine_900,bench_decision_cycles,16
rpe_engine_900,bench_scan_bytes_per_cycle,4
rpe_engine_900,cell_area_um2,3383.03
rpe_engine_900,core_area_um2,18742.4
rpe_engine_900,die_area_um2,21783.2
rpe_engine_900,excepted_endpoints,0
rpe_engine_900,exceptions,4
rpe_engine_900,hold_slack_ns,0.011563
rpe_engine_900,period_ns,1.111
rpe_engine_900,power_mw,55.2048
rpe_engine_900,setup_slack_ns,0.130603
rpe_engine_900,synth_cells,17555
rpe_engine_900,timed_endpoints,21216
rpe_engine_900,wire_length_um,248915
rpe_top,bench_decision_cycles,16
rpe_top,bench_scan_bytes_per_cycle,4
rpe_top,cell_area_um2,5848.68
rpe_top,core_area_um2,128442
rpe_top,die_area_um2,128442
rpe_top,excepted_endpoints,112
rpe_top,exceptions,8
rpe_top,hold_slack_ns,0.010207
rpe_top,max_delays_ns,1.25
rpe_top,period_ns,1.25
rpe_top,power_mw,231.845
rpe_top,setup_slack_ns,0.10849
rpe_top,synth_cells,25951
rpe_top,timed_endpoints,37734
rpe_top,wire_length_um,889954
rpe_top_900,bench_decision_cycles,16
rpe_top_900,bench_scan_bytes_per_cycle,4
rpe_top_900,cell_area_um2,5899.52
rpe_top_900,core_area_um2,128442
rpe_top_900,die_area_um2,128442
rpe_top_900,excepted_endpoints,112
rpe_top_900,exceptions,8
rpe_top_900,hold_slack_ns,0.009374
rpe_top_900,max_delays_ns,1.111
rpe_top_900,period_ns,1.111
rpe_top_900,power_mw,258.601
rpe_top_900,setup_slack_ns,0.103157
rpe_top_900,synth_cells,25788
rpe_top_900,timed_endpoints,37734
rpe_top_900,wire_length_um,886628
