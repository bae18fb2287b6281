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
