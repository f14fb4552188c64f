name,figure,value
dmx_top,bench_in_samples_per_cycle,8
dmx_top,bench_latency_cycles,10
dmx_top,bench_out_samples_per_cycle,3
dmx_top,bench_sections,3
dmx_top,bench_snapshot_latency_cycles,10
dmx_top,cell_area_um2,709416
dmx_top,core_area_um2,2.10247e+06
dmx_top,die_area_um2,2.16735e+06
dmx_top,excepted_endpoints,14256
dmx_top,exceptions,19
dmx_top,hold_slack_ns,0.068486
dmx_top,latency_margin_cycles,2
dmx_top,max_delays_ns,7
dmx_top,period_ns,7.142
dmx_top,power_mw,51.4033
dmx_top,setup_slack_ns,0.566039
dmx_top,synth_cells,37176
dmx_top,timed_endpoints,28711
dmx_top,wire_length_um,2.12246e+06
dmx_top_160,bench_in_samples_per_cycle,8
dmx_top_160,bench_latency_cycles,10
dmx_top_160,bench_out_samples_per_cycle,3
dmx_top_160,bench_sections,3
dmx_top_160,bench_snapshot_latency_cycles,10
dmx_top_160,cell_area_um2,735797
dmx_top_160,core_area_um2,2.10247e+06
dmx_top_160,die_area_um2,2.16735e+06
dmx_top_160,excepted_endpoints,16146
dmx_top_160,exceptions,19
dmx_top_160,hold_slack_ns,0.057732
dmx_top_160,max_delays_ns,6
dmx_top_160,period_ns,6.25
dmx_top_160,power_mw,57.8547
dmx_top_160,setup_slack_ns,0.281179
dmx_top_160,synth_cells,37779
dmx_top_160,timed_endpoints,30601
dmx_top_160,wire_length_um,2.17487e+06
dmx_top_compact,bench_in_samples_per_cycle,8
dmx_top_compact,bench_latency_cycles,10
dmx_top_compact,bench_out_samples_per_cycle,3
dmx_top_compact,bench_sections,3
dmx_top_compact,bench_snapshot_latency_cycles,10
dmx_top_compact,cell_area_um2,708941
dmx_top_compact,core_area_um2,1.78039e+06
dmx_top_compact,die_area_um2,1.83997e+06
dmx_top_compact,excepted_endpoints,14258
dmx_top_compact,exceptions,19
dmx_top_compact,hold_slack_ns,0.058943
dmx_top_compact,max_delays_ns,7
dmx_top_compact,period_ns,7.142
dmx_top_compact,power_mw,50.9849
dmx_top_compact,setup_slack_ns,0.411323
dmx_top_compact,synth_cells,37176
dmx_top_compact,timed_endpoints,28710
dmx_top_compact,wire_length_um,2.06948e+06
dmx_top_compact_eco,bench_in_samples_per_cycle,8
dmx_top_compact_eco,bench_latency_cycles,10
dmx_top_compact_eco,bench_out_samples_per_cycle,3
dmx_top_compact_eco,bench_sections,3
dmx_top_compact_eco,bench_snapshot_latency_cycles,10
dmx_top_compact_eco,cell_area_um2,708941
dmx_top_compact_eco,core_area_um2,1.78039e+06
dmx_top_compact_eco,die_area_um2,1.83997e+06
dmx_top_compact_eco,excepted_endpoints,14260
dmx_top_compact_eco,exceptions,19
dmx_top_compact_eco,hold_slack_ns,0.059187
dmx_top_compact_eco,max_delays_ns,7
dmx_top_compact_eco,period_ns,7.142
dmx_top_compact_eco,power_mw,49.0203
dmx_top_compact_eco,setup_slack_ns,0.267945
dmx_top_compact_eco,synth_cells,37317
dmx_top_compact_eco,timed_endpoints,28712
dmx_top_compact_eco,wire_length_um,2.07518e+06
dmx_top_eco,bench_in_samples_per_cycle,8
dmx_top_eco,bench_latency_cycles,10
dmx_top_eco,bench_out_samples_per_cycle,3
dmx_top_eco,bench_sections,3
dmx_top_eco,bench_snapshot_latency_cycles,10
dmx_top_eco,cell_area_um2,709416
dmx_top_eco,core_area_um2,2.10247e+06
dmx_top_eco,die_area_um2,2.16735e+06
dmx_top_eco,excepted_endpoints,14258
dmx_top_eco,exceptions,19
dmx_top_eco,hold_slack_ns,0.068
dmx_top_eco,latency_margin_cycles,2
dmx_top_eco,max_delays_ns,7
dmx_top_eco,period_ns,7.142
dmx_top_eco,power_mw,49.4304
dmx_top_eco,setup_slack_ns,0.201197
dmx_top_eco,synth_cells,37317
dmx_top_eco,timed_endpoints,28713
dmx_top_eco,wire_length_um,2.12897e+06
