name,figure,value
lpm_slice,bench_lookups_per_cycle,3.772
lpm_slice,bench_two_line_latency_cycles,12
lpm_slice,cell_area_um2,5864.86
lpm_slice,core_area_um2,52567.8
lpm_slice,die_area_um2,53017.1
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,3
lpm_slice,hold_slack_ns,0.0153
lpm_slice,period_ns,0.952
lpm_slice,power_mw,123.379
lpm_slice,setup_slack_ns,0.006292
lpm_slice,synth_cells,32846
lpm_slice,timed_endpoints,31829
lpm_slice,wire_length_um,700023
