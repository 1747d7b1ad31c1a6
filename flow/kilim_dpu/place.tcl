# Top-level detailed placement and repair

source flow/kilim_dpu/setup.tcl
read_partition_views SS
open_stage 6_scan_stitch
estimate_parasitics -placement

# Buffer the scan inputs of the top's own chains
# The stitching joins scan_in[32] to scan_in[34] straight to their chains' first flops.
foreach bit {32 33 34} {
    set port_net [get_nets -of_objects [get_ports "scan_in\[$bit\]"]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects $port_net -filter "direction == input"]
}

# Move each input's buffer to its pin and keep it there, the scan inputs' too
move_input_buffers
keep_input_buffers

# Electrical repair, which also builds the scan enable tree
repair_design
detailed_placement

# Setup repair at the slow corner
hold_scan_enable
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 7_place
report_stage 7_place

# Report the paths that cross the partition edges
set report $build_dir/reports/7_place_partitions.rpt
set channel [open $report w]
puts $channel "paths into and out of the partitions, through their slow views"
close $channel
report_checks -path_delay max -to [get_pins {u_partition*/dl_* u_partition*/ub_*}] -format end -group_path_count 5 >> $report
report_checks -path_delay max -from [get_pins u_partition*/clk] -to [all_registers -data_pins] -format end -group_path_count 5 >> $report
report_checks -path_delay max -to [get_pins {u_partition*/dl_* u_partition*/ub_*}] -digits 1 >> $report
report_checks -path_delay max -from [get_pins u_partition*/clk] -to [all_registers -data_pins] -digits 1 >> $report
puts "flow: partition edge paths in $report"
