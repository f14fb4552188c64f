name,figure,value
dmx_top,bench_in_samples_per_cycle,8
dmx_top,bench_latency_cycles,10
dmx_top,bench_out_samples_per_cycle,3
dmx_top,bench_sections,3
dmx_top,bench_snapshot_latency_cycles,10
dmx_top,cell_area_um2,683074
dmx_top,core_area_um2,2.10247e+06
dmx_top,die_area_um2,2.16735e+06
dmx_top,excepted_endpoints,13812
dmx_top,exceptions,18
dmx_top,hold_slack_ns,0.051092
dmx_top,latency_margin_cycles,2
dmx_top,max_delays_ns,7
dmx_top,period_ns,7.142
dmx_top,power_mw,58.734
dmx_top,setup_slack_ns,0.73898
dmx_top,synth_cells,36106
dmx_top,timed_endpoints,27878
dmx_top,wire_length_um,1.93801e+06
dmx_top_160,bench_in_samples_per_cycle,8
dmx_top_160,bench_latency_cycles,10
dmx_top_160,bench_out_samples_per_cycle,3
dmx_top_160,bench_sections,3
dmx_top_160,bench_snapshot_latency_cycles,10
dmx_top_160,cell_area_um2,702982
dmx_top_160,core_area_um2,2.10247e+06
dmx_top_160,die_area_um2,2.16735e+06
dmx_top_160,excepted_endpoints,15702
dmx_top_160,exceptions,18
dmx_top_160,hold_slack_ns,0.053952
dmx_top_160,max_delays_ns,6
dmx_top_160,period_ns,6.25
dmx_top_160,power_mw,66.4477
dmx_top_160,setup_slack_ns,0.247018
dmx_top_160,synth_cells,36435
dmx_top_160,timed_endpoints,29768
dmx_top_160,wire_length_um,1.97213e+06
dmx_top_eco,bench_in_samples_per_cycle,8
dmx_top_eco,bench_latency_cycles,10
dmx_top_eco,bench_out_samples_per_cycle,3
dmx_top_eco,bench_sections,3
dmx_top_eco,bench_snapshot_latency_cycles,10
dmx_top_eco,cell_area_um2,683074
dmx_top_eco,core_area_um2,2.10247e+06
dmx_top_eco,die_area_um2,2.16735e+06
dmx_top_eco,excepted_endpoints,13814
dmx_top_eco,exceptions,18
dmx_top_eco,hold_slack_ns,0.051138
dmx_top_eco,latency_margin_cycles,2
dmx_top_eco,max_delays_ns,7
dmx_top_eco,period_ns,7.142
dmx_top_eco,power_mw,56.7397
dmx_top_eco,setup_slack_ns,0.73898
dmx_top_eco,synth_cells,36221
dmx_top_eco,timed_endpoints,27880
dmx_top_eco,wire_length_um,1.94188e+06
