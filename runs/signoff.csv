name,figure,value
depth_partition,bench_latency_cycles,11
depth_partition,bench_samples_per_cycle,4
depth_partition,cell_area_um2,4131.18
depth_partition,core_area_um2,13260.3
depth_partition,die_area_um2,13537.1
depth_partition,excepted_endpoints,0
depth_partition,exceptions,1
depth_partition,hold_slack_ns,0.012542
depth_partition,period_ns,0.7407
depth_partition,power_mw,66.1087
depth_partition,setup_slack_ns,0.030746
depth_partition,synth_cells,23413
depth_partition,timed_endpoints,18098
depth_partition,wire_length_um,282207
depth_partition_rev2,bench_latency_cycles,11
depth_partition_rev2,bench_samples_per_cycle,4
depth_partition_rev2,cell_area_um2,4144.2
depth_partition_rev2,core_area_um2,13260.3
depth_partition_rev2,die_area_um2,13537.1
depth_partition_rev2,eco_cells,126
depth_partition_rev2,excepted_endpoints,0
depth_partition_rev2,exceptions,1
depth_partition_rev2,hold_slack_ns,0.012542
depth_partition_rev2,period_ns,0.7407
depth_partition_rev2,power_mw,66.1577
depth_partition_rev2,setup_slack_ns,0.012232
depth_partition_rev2,synth_cells,23427
depth_partition_rev2,timed_endpoints,18102
depth_partition_rev2,wire_length_um,283016
kilim_dpu,bench_latency_cycles,11
kilim_dpu,bench_samples_per_cycle,4
kilim_dpu,cell_area_um2,4720.62
kilim_dpu,core_area_um2,174319
kilim_dpu,die_area_um2,176178
kilim_dpu,excepted_endpoints,680
kilim_dpu,exceptions,10
kilim_dpu,hold_slack_ns,0.013425
kilim_dpu,max_delays_ns,10.7407
kilim_dpu,period_ns,0.7407
kilim_dpu,power_mw,551.693
kilim_dpu,setup_slack_ns,0.051978
kilim_dpu,synth_cells,22101
kilim_dpu,timed_endpoints,34280
kilim_dpu,wire_length_um,282314
kilim_dpu_rev2,bench_latency_cycles,11
kilim_dpu_rev2,bench_samples_per_cycle,4
kilim_dpu_rev2,cell_area_um2,4720.62
kilim_dpu_rev2,core_area_um2,174319
kilim_dpu_rev2,die_area_um2,176178
kilim_dpu_rev2,eco_cells,0
kilim_dpu_rev2,excepted_endpoints,680
kilim_dpu_rev2,exceptions,10
kilim_dpu_rev2,hold_slack_ns,0.013425
kilim_dpu_rev2,max_delays_ns,10.7407
kilim_dpu_rev2,period_ns,0.7407
kilim_dpu_rev2,power_mw,552.085
kilim_dpu_rev2,setup_slack_ns,0.051978
kilim_dpu_rev2,synth_cells,22101
kilim_dpu_rev2,timed_endpoints,34280
kilim_dpu_rev2,wire_length_um,282314
