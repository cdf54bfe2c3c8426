name,figure,value
lpm_slice,bench_lookups_per_cycle,3.772
lpm_slice,bench_two_line_latency_cycles,12
lpm_slice,cell_area_um2,5376.83
lpm_slice,core_area_um2,52567.8
lpm_slice,die_area_um2,53017.1
lpm_slice,excepted_endpoints,5120
lpm_slice,exceptions,5
lpm_slice,hold_slack_ns,0.013249
lpm_slice,multicycles,3
lpm_slice,period_ns,0.952
lpm_slice,power_mw,117.215
lpm_slice,setup_slack_ns,0.015383
lpm_slice,synth_cells,25406
lpm_slice,timed_endpoints,32085
lpm_slice,wire_length_um,640009
lpm_top,bench_lookups_per_cycle,3.772
lpm_top,bench_two_line_latency_cycles,12
lpm_top,cell_area_um2,4466.36
lpm_top,core_area_um2,590700
lpm_top,die_area_um2,590700
lpm_top,excepted_endpoints,5240
lpm_top,exceptions,19
lpm_top,hold_slack_ns,0.004745
lpm_top,max_delays_ns,10.952
lpm_top,multicycles,3
lpm_top,period_ns,0.952
lpm_top,power_mw,949.381
lpm_top,setup_slack_ns,0.007062
lpm_top,synth_cells,15649
lpm_top,timed_endpoints,22076
lpm_top,wire_length_um,1.59974e+06
lpm_top_eco,bench_lookups_per_cycle,3.772
lpm_top_eco,bench_two_line_latency_cycles,12
lpm_top_eco,cell_area_um2,4479.09
lpm_top_eco,core_area_um2,590700
lpm_top_eco,die_area_um2,590700
lpm_top_eco,eco_cells_changed,97
lpm_top_eco,excepted_endpoints,5240
lpm_top_eco,exceptions,19
lpm_top_eco,hold_slack_ns,0.005102
lpm_top_eco,max_delays_ns,10.952
lpm_top_eco,multicycles,3
lpm_top_eco,period_ns,0.952
lpm_top_eco,power_mw,949.414
lpm_top_eco,setup_slack_ns,0.008693
lpm_top_eco,synth_cells,15683
lpm_top_eco,timed_endpoints,22096
lpm_top_eco,wire_length_um,1.60102e+06
