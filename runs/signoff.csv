name,figure,value
rda,bench_channel_gbps,68.29
rda,bench_idle_latency_cycles,7
rda,bench_return_bubbles,0
rda,cell_area_um2,8344.19
rda,core_area_um2,18790.8
rda,die_area_um2,18790.8
rda,die_aspect,2
rda,excepted_endpoints,743
rda,exceptions,27
rda,hold_slack_ns,0.005966
rda,max_delays_ns,0.937
rda,period_ns,0.937
rda,power_mw,78.4187
rda,setup_slack_ns,0.092164
rda,synth_cells,42083
rda,timed_endpoints,134437
rda,wire_length_um,336410
rda_9600,bench_channel_gbps,76.81
rda_9600,bench_idle_latency_cycles,7
rda_9600,bench_return_bubbles,0
rda_9600,cell_area_um2,8344.19
rda_9600,core_area_um2,18790.8
rda_9600,die_area_um2,18790.8
rda_9600,die_aspect,2
rda_9600,excepted_endpoints,743
rda_9600,exceptions,27
rda_9600,hold_slack_ns,0.005966
rda_9600,max_delays_ns,0.833
rda_9600,period_ns,0.833
rda_9600,power_mw,87.7871
rda_9600,setup_slack_ns,0.02799
rda_9600,synth_cells,42083
rda_9600,timed_endpoints,134437
rda_9600,wire_length_um,336410
rda_compact,bench_channel_gbps,68.29
rda_compact,bench_idle_latency_cycles,7
rda_compact,bench_return_bubbles,0
rda_compact,cell_area_um2,8355.01
rda_compact,core_area_um2,16854.5
rda_compact,die_area_um2,16854.5
rda_compact,die_aspect,2
rda_compact,excepted_endpoints,743
rda_compact,exceptions,27
rda_compact,hold_slack_ns,0.003186
rda_compact,max_delays_ns,0.937
rda_compact,period_ns,0.937
rda_compact,power_mw,78.2633
rda_compact,setup_slack_ns,0.099194
rda_compact,synth_cells,42083
rda_compact,timed_endpoints,134437
rda_compact,wire_length_um,322509
rda_eco,bench_channel_gbps,68.29
rda_eco,bench_idle_latency_cycles,7
rda_eco,bench_return_bubbles,0
rda_eco,cell_area_um2,8057.9
rda_eco,core_area_um2,18790.8
rda_eco,die_area_um2,18790.8
rda_eco,die_aspect,2
rda_eco,excepted_endpoints,743
rda_eco,exceptions,27
rda_eco,hold_slack_ns,0.006105
rda_eco,max_delays_ns,0.937
rda_eco,period_ns,0.937
rda_eco,power_mw,78.0053
rda_eco,setup_slack_ns,0.108922
rda_eco,synth_cells,40177
rda_eco,timed_endpoints,132603
rda_eco,wire_length_um,315870
rda_metal,bench_channel_gbps,68.29
rda_metal,bench_idle_latency_cycles,7
rda_metal,bench_return_bubbles,0
rda_metal,cell_area_um2,8119.34
rda_metal,core_area_um2,18790.8
rda_metal,die_area_um2,18790.8
rda_metal,die_aspect,2
rda_metal,excepted_endpoints,743
rda_metal,exceptions,27
rda_metal,hold_slack_ns,0.006105
rda_metal,max_delays_ns,0.937
rda_metal,period_ns,0.937
rda_metal,power_mw,78.0114
rda_metal,setup_slack_ns,0.108929
rda_metal,synth_cells,40191
rda_metal,timed_endpoints,132603
rda_metal,wire_length_um,316306
rda_spare,bench_channel_gbps,68.29
rda_spare,bench_idle_latency_cycles,7
rda_spare,bench_return_bubbles,0
rda_spare,cell_area_um2,8119.34
rda_spare,core_area_um2,18790.8
rda_spare,die_area_um2,18790.8
rda_spare,die_aspect,2
rda_spare,excepted_endpoints,743
rda_spare,exceptions,27
rda_spare,hold_slack_ns,0.006105
rda_spare,max_delays_ns,0.937
rda_spare,period_ns,0.937
rda_spare,power_mw,78.0113
rda_spare,setup_slack_ns,0.110097
rda_spare,synth_cells,40177
rda_spare,timed_endpoints,132603
rda_spare,wire_length_um,316225
