name,figure,value
ndc_band,bench_latency_cycles,11
ndc_band,bench_latency_spread_cycles,0
ndc_band,bench_samples_per_cycle,4
ndc_band,cell_area_um2,2312.15
ndc_band,core_area_um2,3795.93
ndc_band,die_area_um2,4077.73
ndc_band,excepted_endpoints,0
ndc_band,exceptions,6
ndc_band,hold_slack_ns,0.004096
ndc_band,period_ns,0.888888
ndc_band,power_mw,6.82977
ndc_band,setup_slack_ns,0.000685
ndc_band,synth_cells,14181
ndc_band,timed_endpoints,10826
ndc_band,wire_length_um,80050.4
ndc_band_1250,bench_latency_cycles,11
ndc_band_1250,bench_latency_spread_cycles,0
ndc_band_1250,bench_samples_per_cycle,4
ndc_band_1250,cell_area_um2,2312.15
ndc_band_1250,core_area_um2,3795.93
ndc_band_1250,die_area_um2,4077.73
ndc_band_1250,excepted_endpoints,0
ndc_band_1250,exceptions,6
ndc_band_1250,hold_slack_ns,0.004096
ndc_band_1250,period_ns,0.8
ndc_band_1250,power_mw,7.63935
ndc_band_1250,setup_slack_ns,0.000464
ndc_band_1250,synth_cells,14181
ndc_band_1250,timed_endpoints,10826
ndc_band_1250,wire_length_um,80050.4
ndc_top,bench_latency_cycles,11
ndc_top,bench_latency_spread_cycles,0
ndc_top,bench_samples_per_cycle,4
ndc_top,cell_area_um2,6304.8
ndc_top,core_area_um2,51490.7
ndc_top,die_area_um2,52476.3
ndc_top,excepted_endpoints,194
ndc_top,exceptions,21
ndc_top,hold_slack_ns,0.003124
ndc_top,max_delays_ns,0.888888
ndc_top,period_ns,0.888888
ndc_top,power_mw,55.2515
ndc_top,setup_slack_ns,0.097833
ndc_top,synth_cells,27108
ndc_top,timed_endpoints,40364
ndc_top,wire_length_um,344793
ndc_top_1250,bench_latency_cycles,11
ndc_top_1250,bench_latency_spread_cycles,0
ndc_top_1250,bench_samples_per_cycle,4
ndc_top_1250,cell_area_um2,6304.8
ndc_top_1250,core_area_um2,51490.7
ndc_top_1250,die_area_um2,52476.3
ndc_top_1250,excepted_endpoints,194
ndc_top_1250,exceptions,21
ndc_top_1250,hold_slack_ns,0.003124
ndc_top_1250,max_delays_ns,0.8
ndc_top_1250,period_ns,0.8
ndc_top_1250,power_mw,61.5205
ndc_top_1250,setup_slack_ns,0.04575
ndc_top_1250,synth_cells,27108
ndc_top_1250,timed_endpoints,40364
ndc_top_1250,wire_length_um,344793
