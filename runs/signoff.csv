name,figure,value
leie_slice,bench_cycles,6015
leie_slice,bench_hit_latency_cycles,9
leie_slice,bench_peak_gbps,128
leie_slice,cell_area_um2,6000.03
leie_slice,core_area_um2,24280.9
leie_slice,die_area_um2,24619.4
leie_slice,excepted_endpoints,0
leie_slice,exceptions,2
leie_slice,hold_slack_ns,0.009561
leie_slice,period_ns,1
leie_slice,power_mw,55.8078
leie_slice,setup_slack_ns,0.016258
leie_slice,synth_cells,32757
leie_slice,timed_endpoints,27634
leie_slice,wire_length_um,407336
