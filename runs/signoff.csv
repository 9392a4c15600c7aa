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
