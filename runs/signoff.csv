name,figure,value
ndc_band,bench_latency_cycles,11
ndc_band,bench_latency_spread_cycles,0
ndc_band,bench_samples_per_cycle,4
ndc_band,cell_area_um2,2386.72
ndc_band,core_area_um2,3882.71
ndc_band,die_area_um2,4167.31
ndc_band,excepted_endpoints,0
ndc_band,exceptions,6
ndc_band,hold_slack_ns,0.002049
ndc_band,period_ns,0.888888
ndc_band,power_mw,7.75128
ndc_band,setup_slack_ns,0.004372
ndc_band,synth_cells,14329
ndc_band,timed_endpoints,10810
ndc_band,wire_length_um,79056.3
ndc_top,bench_latency_cycles,11
ndc_top,bench_latency_spread_cycles,0
ndc_top,bench_samples_per_cycle,4
ndc_top,cell_area_um2,6587.07
ndc_top,core_area_um2,51991.1
ndc_top,die_area_um2,52981.4
ndc_top,excepted_endpoints,192
ndc_top,exceptions,21
ndc_top,hold_slack_ns,0.013757
ndc_top,max_delays_ns,0.888888
ndc_top,period_ns,0.888888
ndc_top,power_mw,66.9707
ndc_top,setup_slack_ns,0.081445
ndc_top,synth_cells,25815
ndc_top,timed_endpoints,40292
ndc_top,wire_length_um,323027
