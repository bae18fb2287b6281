name,figure,value
esm,bench_lanes,4
esm,bench_pass_cycles,31860
esm,cell_area_um2,7676.72
esm,core_area_um2,30481
esm,die_area_um2,31255.8
esm,excepted_endpoints,1555
esm,exceptions,13
esm,hold_slack_ns,0.007155
esm,max_delays_ns,3.443
esm,pass_cycle_ratio,1.00365
esm,period_ns,0.943
esm,power_mw,67.6868
esm,setup_slack_ns,0.037039
esm,synth_cells,40908
esm,timed_endpoints,41603
esm,wire_length_um,376430
esm_1200,bench_lanes,4
esm_1200,bench_pass_cycles,31860
esm_1200,cell_area_um2,8049.18
esm_1200,core_area_um2,30481
esm_1200,die_area_um2,31255.8
esm_1200,excepted_endpoints,1555
esm_1200,exceptions,13
esm_1200,hold_slack_ns,0.008991
esm_1200,max_delays_ns,3.333
esm_1200,pass_cycle_ratio,1.00365
esm_1200,period_ns,0.833
esm_1200,power_mw,77.4306
esm_1200,setup_slack_ns,0.044031
esm_1200,synth_cells,44329
esm_1200,timed_endpoints,41603
esm_1200,wire_length_um,378227
esm_counter_clear,bench_lanes,4
esm_counter_clear,bench_pass_cycles,31860
esm_counter_clear,cell_area_um2,7691.18
esm_counter_clear,core_area_um2,30481
esm_counter_clear,die_area_um2,31255.8
esm_counter_clear,excepted_endpoints,1557
esm_counter_clear,exceptions,13
esm_counter_clear,hold_slack_ns,0.007704
esm_counter_clear,max_delays_ns,3.443
esm_counter_clear,pass_cycle_ratio,1.00365
esm_counter_clear,period_ns,0.943
esm_counter_clear,power_mw,67.6933
esm_counter_clear,setup_slack_ns,0.030886
esm_counter_clear,synth_cells,40799
esm_counter_clear,timed_endpoints,41604
esm_counter_clear,wire_length_um,378167
esm_spares,bench_lanes,4
esm_spares,bench_pass_cycles,31860
esm_spares,cell_area_um2,7765.63
esm_spares,core_area_um2,30481
esm_spares,die_area_um2,31255.8
esm_spares,excepted_endpoints,1557
esm_spares,exceptions,13
esm_spares,hold_slack_ns,0.007704
esm_spares,max_delays_ns,3.443
esm_spares,pass_cycle_ratio,1.00365
esm_spares,period_ns,0.943
esm_spares,power_mw,67.6941
esm_spares,setup_slack_ns,0.030862
esm_spares,synth_cells,40799
esm_spares,timed_endpoints,41604
esm_spares,wire_length_um,378533
esm_status_saturated,bench_lanes,4
esm_status_saturated,bench_pass_cycles,31860
esm_status_saturated,cell_area_um2,7761.15
esm_status_saturated,core_area_um2,30481
esm_status_saturated,die_area_um2,31255.8
esm_status_saturated,excepted_endpoints,1555
esm_status_saturated,exceptions,13
esm_status_saturated,hold_slack_ns,0.006518
esm_status_saturated,max_delays_ns,3.443
esm_status_saturated,pass_cycle_ratio,1.00365
esm_status_saturated,period_ns,0.943
esm_status_saturated,power_mw,67.5686
esm_status_saturated,setup_slack_ns,0.037997
esm_status_saturated,synth_cells,41509
esm_status_saturated,timed_endpoints,41603
esm_status_saturated,wire_length_um,373798
esm_wide,bench_lanes,4
esm_wide,bench_pass_cycles,31860
esm_wide,cell_area_um2,7668.12
esm_wide,core_area_um2,30504.1
esm_wide,die_area_um2,31279.2
esm_wide,die_width_per_height,1.49907
esm_wide,excepted_endpoints,1555
esm_wide,exceptions,13
esm_wide,hold_slack_ns,0.009179
esm_wide,max_delays_ns,3.443
esm_wide,pass_cycle_ratio,1.00365
esm_wide,period_ns,0.943
esm_wide,power_mw,67.5385
esm_wide,setup_slack_ns,0.036569
esm_wide,synth_cells,41509
esm_wide,timed_endpoints,41603
esm_wide,wire_length_um,366151
