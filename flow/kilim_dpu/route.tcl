# Top-level routing

source flow/kilim_dpu/setup.tcl
source flow/kilim_dpu/corners.tcl
set ::clock_tree_built 1
open_top_stage 8_cts {SS FF}
set_wire_rc -clock -layer M5

# Keep signals at or below M7
# M8 and M9 carry only the supply mesh. Over the partitions M1 to M6 are blocked, so M7 is the only signal layer
# that crosses them.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route on the gcell grid
# The route must end without overflow, so congestion stops the stage here with its report.
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
read_flow_constraints
report_top_stage 9_global_route_initial
report_hold 9_global_route_initial

# Repair on the global routes
global_route -start_incremental
repair_design
hold_scan_enable
repair_timing -setup -setup_margin 5
read_flow_constraints
kit_free_delay_cells
repair_timing -hold -hold_margin 10
repair_reset_hold 10
kit_dont_use
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_flow_constraints
report_top_stage 9_global_route
report_hold 9_global_route
report_top_clock 9_global_route [partition_insertion_delay]

# Stop before detailed routing if the global routes miss
hold_scan_enable
set setup_slack [worst_slack -max]
read_flow_constraints
set hold_slack [worst_slack -min]
if {$setup_slack < -10.0 || $hold_slack < -5.0} {
    error "route: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps at global route"
}

# Check antennas on the global routes
set antennas [check_antennas -report_file $build_dir/reports/9_antenna_global.rpt]
puts "flow: $antennas antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations after detailed routing"

# Keep a faulty route for diagnosis, and stop
# Extraction refuses a layout with router violations, so the stage ends here. The faulty database is saved under its
# own name, so that no later stage takes it for a finished route.
if {$violations > 0} {
    write_db $build_dir/9_route_faulty.odb
    write_def $build_dir/9_route_faulty.def
    error "route: $violations router violations, saved as 9_route_faulty"
}

# Repair on the extracted routes
extract_stage 9_route
report_top_stage 9_route_extracted
report_hold 9_route_extracted
global_route -start_incremental

# Balance the partitions' clock on the extracted routes
# The target puts the middle of the partitions' register spread on the middle of the top's. In the flat timing of the
# layout at 0ec9cdb the partitions' registers spread over 26.1 ps, with their mean 3.2 ps before the middle, and the
# top's over 20.8 ps, with its mean 1.1 ps after it, so the partitions' mean belongs 4.3 ps before the top's. Flat
# timing reads the partitions about 0.7 ps later than their views do here, so the target is -5 ps. A move of the
# trunks changes nets, so they are routed and extracted again before the buffers are sized.
set clock_offset_target -5.0
if {[balance_partition_clock [partition_insertion_delay] $clock_offset_target 20.0]} {
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
    puts "flow: [detailed_route_num_drvs] router violations after the trunk move"
    extract_stage 9_route
    global_route -start_incremental
}
size_partition_clock [partition_insertion_delay] $clock_offset_target 40.0
repair_design
hold_scan_enable
repair_timing -setup -setup_margin 5
read_flow_constraints
kit_free_delay_cells
repair_timing -hold -hold_margin 10
repair_reset_hold 10
kit_dont_use
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "flow: [detailed_route_num_drvs] router violations after the repair"

set antennas [check_antennas -report_file $build_dir/reports/9_antenna.rpt]
puts "flow: $antennas antenna violations after detailed routing"

save_stage 9_route
