# Partition routing

source flow/depth_partition/setup.tcl
set ::clock_tree_built 1
open_stage_corners 8_cts {SS FF}
set_wire_rc -clock -layer M5

# Keep signals at or below M6
# M6 also carries the supply pins, and the top routes over the partition from M7 up.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Route on the gcell grid
# Without -allow_congestion the router stops with an error where overflow remains.
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
read_flow_constraints
report_stage 9_global_route_initial

# Repair on the global routes
global_route -start_incremental
repair_design
kit_free_delay_cells
reserve_eco_setup 1
repair_timing -setup_margin 5 -hold_margin 10
reserve_eco_setup 0
kit_dont_use
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_flow_constraints
report_stage 9_global_route
report_hold 9_global_route

# Stop before detailed routing unless timing is nearly met
# The extracted routes have so far come out 10 ps better in setup than the global routes, and about 2 ps worse in hold.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -10.0 || $hold_slack < -5.0} {
    error "route: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps at global route"
}

# Check antennas on the global routes
set antennas [check_antennas -report_file $build_dir/reports/9_antenna_global.rpt]
puts "flow: $antennas antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on the extracted routes
# Hold at the fast corner reads a few picoseconds worse on the extracted routes than on the global routes, so the margin
# is restored here. The changed nets are routed again in the same session.
extract_stage 9_route
report_stage 9_route_extracted
report_hold 9_route_extracted
global_route -start_incremental
repair_design
kit_free_delay_cells
reserve_eco_setup 1
repair_timing -setup_margin 5 -hold_margin 10
reserve_eco_setup 0
kit_dont_use
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1

# Count the markers that the router left
set channel [open $build_dir/reports/9_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "flow: $markers router violations"
if {$markers} {
    error "route: $markers router violations, see $build_dir/reports/9_route_drc.rpt"
}

# Check antennas on the detailed routes
set antennas [check_antennas -report_file $build_dir/reports/9_antenna.rpt]
puts "flow: $antennas antenna violations after detailed routing"

save_stage 9_route
