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
