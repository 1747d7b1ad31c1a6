name,figure,value
depth_partition,bench_latency_cycles,11
depth_partition,bench_samples_per_cycle,4
depth_partition,cell_area_um2,4079.53
depth_partition,core_area_um2,13260.3
depth_partition,die_area_um2,13537.1
depth_partition,excepted_endpoints,0
depth_partition,exceptions,1
depth_partition,hold_slack_ns,0.012849
depth_partition,period_ns,0.7407
depth_partition,power_mw,65.7518
depth_partition,setup_slack_ns,0.02404
depth_partition,synth_cells,23413
depth_partition,timed_endpoints,18098
depth_partition,wire_length_um,277962
depth_partition_rev2,bench_latency_cycles,11
depth_partition_rev2,bench_samples_per_cycle,4
depth_partition_rev2,cell_area_um2,4093.34
depth_partition_rev2,core_area_um2,13260.3
depth_partition_rev2,die_area_um2,13537.1
depth_partition_rev2,eco_cells,135
depth_partition_rev2,excepted_endpoints,0
depth_partition_rev2,exceptions,1
depth_partition_rev2,hold_slack_ns,0.012849
depth_partition_rev2,period_ns,0.7407
depth_partition_rev2,power_mw,65.8065
depth_partition_rev2,setup_slack_ns,0.011657
depth_partition_rev2,synth_cells,23427
depth_partition_rev2,timed_endpoints,18102
depth_partition_rev2,wire_length_um,278842
kilim_dpu,bench_latency_cycles,11
kilim_dpu,bench_samples_per_cycle,4
kilim_dpu,cell_area_um2,4735.57
kilim_dpu,core_area_um2,174319
kilim_dpu,die_area_um2,176178
kilim_dpu,excepted_endpoints,680
kilim_dpu,exceptions,10
kilim_dpu,hold_slack_ns,0.013452
kilim_dpu,max_delays_ns,10.7407
kilim_dpu,period_ns,0.7407
kilim_dpu,power_mw,549.259
kilim_dpu,setup_slack_ns,0.070813
kilim_dpu,synth_cells,22157
kilim_dpu,timed_endpoints,34280
kilim_dpu,wire_length_um,283550
kilim_dpu_rev2,bench_latency_cycles,11
kilim_dpu_rev2,bench_samples_per_cycle,4
kilim_dpu_rev2,cell_area_um2,4735.57
kilim_dpu_rev2,core_area_um2,174319
kilim_dpu_rev2,die_area_um2,176178
kilim_dpu_rev2,eco_cells,0
kilim_dpu_rev2,excepted_endpoints,680
kilim_dpu_rev2,exceptions,10
kilim_dpu_rev2,hold_slack_ns,0.013452
kilim_dpu_rev2,max_delays_ns,10.7407
kilim_dpu_rev2,period_ns,0.7407
kilim_dpu_rev2,power_mw,549.696
kilim_dpu_rev2,setup_slack_ns,0.07074
kilim_dpu_rev2,synth_cells,22157
kilim_dpu_rev2,timed_endpoints,34280
kilim_dpu_rev2,wire_length_um,283550
