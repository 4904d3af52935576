name,figure,value
cooma_kvg,bench_drain_elements_per_cycle,64
cooma_kvg,bench_key_tile_latency,23
cooma_kvg,bench_line_rate_pct,100
cooma_kvg,bench_stage_write_latency,5
cooma_kvg,bench_value_tile_latency,7
cooma_kvg,cell_area_um2,4428.54
cooma_kvg,core_area_um2,99433.3
cooma_kvg,die_area_um2,100293
cooma_kvg,excepted_endpoints,0
cooma_kvg,exceptions,2
cooma_kvg,hold_slack_ns,-0.000706
cooma_kvg,period_ns,0.943
cooma_kvg,power_mw,311.509
cooma_kvg,setup_slack_ns,0.007143
cooma_kvg,synth_cells,19515
cooma_kvg,timed_endpoints,30028
cooma_kvg,wire_length_um,335470
kvg_slice,bench_drain_elements_per_cycle,64
kvg_slice,bench_key_tile_latency,23
kvg_slice,bench_line_rate_pct,100
kvg_slice,bench_stage_write_latency,5
kvg_slice,bench_value_tile_latency,7
kvg_slice,cell_area_um2,4890.53
kvg_slice,core_area_um2,19712.2
kvg_slice,die_area_um2,20169.7
kvg_slice,excepted_endpoints,0
kvg_slice,exceptions,2
kvg_slice,hold_slack_ns,0.002907
kvg_slice,period_ns,0.943
kvg_slice,power_mw,65.6714
kvg_slice,setup_slack_ns,0.015667
kvg_slice,synth_cells,27297
kvg_slice,timed_endpoints,29096
kvg_slice,wire_length_um,217119
