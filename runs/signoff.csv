name,figure,value
ndc_band,bench_latency_cycles,11
ndc_band,bench_latency_spread_cycles,0
ndc_band,bench_samples_per_cycle,4
ndc_band,cell_area_um2,2371.31
ndc_band,core_area_um2,3865.68
ndc_band,die_area_um2,4149.35
ndc_band,excepted_endpoints,0
ndc_band,exceptions,5
ndc_band,hold_slack_ns,0.001203
ndc_band,period_ns,0.888888
ndc_band,power_mw,7.74669
ndc_band,setup_slack_ns,0.001793
ndc_band,synth_cells,14348
ndc_band,timed_endpoints,10810
ndc_band,wire_length_um,77821.2
ndc_top,bench_latency_cycles,11
ndc_top,bench_latency_spread_cycles,0
ndc_top,bench_samples_per_cycle,4
ndc_top,cell_area_um2,6912.57
ndc_top,core_area_um2,55431.7
ndc_top,die_area_um2,56453.5
ndc_top,excepted_endpoints,192
ndc_top,exceptions,20
ndc_top,hold_slack_ns,0.004637
ndc_top,max_delays_ns,0.888888
ndc_top,period_ns,0.888888
ndc_top,setup_slack_ns,0.07728
ndc_top,synth_cells,26039
ndc_top,timed_endpoints,40292
ndc_top,wire_length_um,303370
