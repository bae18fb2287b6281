name,figure,value
esm,bench_lanes,4
esm,bench_pass_cycles,31860
esm,cell_area_um2,7670.84
esm,core_area_um2,29807.5
esm,die_area_um2,30573.4
esm,excepted_endpoints,1555
esm,exceptions,13
esm,hold_slack_ns,0.010005
esm,max_delays_ns,3.443
esm,pass_cycle_ratio,1.00365
esm,period_ns,0.943
esm,power_mw,67.7425
esm,setup_slack_ns,0.041077
esm,synth_cells,40750
esm,timed_endpoints,41571
esm,wire_length_um,370837
