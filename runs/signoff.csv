name,figure,value
dmx_top,bench_in_samples_per_cycle,8
dmx_top,bench_latency_cycles,10
dmx_top,bench_out_samples_per_cycle,3
dmx_top,bench_sections,3
dmx_top,bench_snapshot_latency_cycles,10
dmx_top,cell_area_um2,679680
dmx_top,core_area_um2,2.10247e+06
dmx_top,die_area_um2,2.16735e+06
dmx_top,excepted_endpoints,13830
dmx_top,exceptions,18
dmx_top,hold_slack_ns,0.047925
dmx_top,latency_margin_cycles,2
dmx_top,max_delays_ns,7
dmx_top,period_ns,7.142
dmx_top,power_mw,58.8171
dmx_top,setup_slack_ns,0.582829
dmx_top,synth_cells,36156
dmx_top,timed_endpoints,27801
dmx_top,wire_length_um,1.98098e+06
