name,figure,value
depth_partition,bench_latency_cycles,11
depth_partition,bench_samples_per_cycle,4
depth_partition,cell_area_um2,4278.69
depth_partition,core_area_um2,13260.3
depth_partition,die_area_um2,13537.1
depth_partition,excepted_endpoints,0
depth_partition,exceptions,1
depth_partition,hold_slack_ns,0.01203
depth_partition,period_ns,0.6666
depth_partition,power_mw,73.7601
depth_partition,setup_slack_ns,0.008909
depth_partition,synth_cells,23847
depth_partition,timed_endpoints,18300
depth_partition,wire_length_um,279452
depth_partition_rev2,bench_latency_cycles,11
depth_partition_rev2,bench_samples_per_cycle,4
depth_partition_rev2,cell_area_um2,4290.22
depth_partition_rev2,core_area_um2,13260.3
depth_partition_rev2,die_area_um2,13537.1
depth_partition_rev2,eco_cells,109
depth_partition_rev2,excepted_endpoints,0
depth_partition_rev2,exceptions,1
depth_partition_rev2,hold_slack_ns,0.011194
depth_partition_rev2,period_ns,0.6666
depth_partition_rev2,power_mw,73.8103
depth_partition_rev2,setup_slack_ns,0.00762
depth_partition_rev2,synth_cells,23804
depth_partition_rev2,timed_endpoints,18304
depth_partition_rev2,wire_length_um,280337
kilim_dpu,bench_latency_cycles,11
kilim_dpu,bench_samples_per_cycle,4
kilim_dpu,cell_area_um2,4788.35
kilim_dpu,core_area_um2,174319
kilim_dpu,die_area_um2,176178
kilim_dpu,excepted_endpoints,680
kilim_dpu,exceptions,10
kilim_dpu,hold_slack_ns,0.013605
kilim_dpu,max_delays_ns,10.6666
kilim_dpu,period_ns,0.6666
kilim_dpu,power_mw,615.355
kilim_dpu,setup_slack_ns,0.043005
kilim_dpu,synth_cells,22317
kilim_dpu,timed_endpoints,34744
kilim_dpu,wire_length_um,275876
kilim_dpu_rev2,bench_latency_cycles,11
kilim_dpu_rev2,bench_samples_per_cycle,4
kilim_dpu_rev2,cell_area_um2,4788.35
kilim_dpu_rev2,core_area_um2,174319
kilim_dpu_rev2,die_area_um2,176178
kilim_dpu_rev2,eco_cells,0
kilim_dpu_rev2,excepted_endpoints,680
kilim_dpu_rev2,exceptions,10
kilim_dpu_rev2,hold_slack_ns,0.013605
kilim_dpu_rev2,max_delays_ns,10.6666
kilim_dpu_rev2,period_ns,0.6666
kilim_dpu_rev2,power_mw,615.756
kilim_dpu_rev2,setup_slack_ns,0.045333
kilim_dpu_rev2,synth_cells,22317
kilim_dpu_rev2,timed_endpoints,34744
kilim_dpu_rev2,wire_length_um,275876
