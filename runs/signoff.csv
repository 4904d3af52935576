name,figure,value
kvg_slice,bench_drain_elements_per_cycle,64
kvg_slice,bench_key_tile_latency,23
kvg_slice,bench_line_rate_pct,100
kvg_slice,bench_stage_write_latency,5
kvg_slice,bench_value_tile_latency,7
kvg_slice,cell_area_um2,4892.83
kvg_slice,core_area_um2,20323.4
kvg_slice,die_area_um2,20943.9
kvg_slice,excepted_endpoints,0
kvg_slice,exceptions,2
kvg_slice,hold_slack_ns,0.003263
kvg_slice,period_ns,0.943
kvg_slice,power_mw,65.1811
kvg_slice,setup_slack_ns,0.01573
kvg_slice,synth_cells,27297
kvg_slice,timed_endpoints,29096
kvg_slice,wire_length_um,211766
