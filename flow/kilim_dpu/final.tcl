# Top-level fill and final database

source flow/kilim_dpu/setup.tcl
source flow/kilim_dpu/corners.tcl
set ::clock_tree_built 1
open_top_stage 9_route {SS FF}

# Fill the rows
# Fillers only, without decap: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Count the router's violations afresh
file mkdir $build_dir/reports
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set violations 0
set channel [open $build_dir/reports/final_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
puts "flow: final $violations router violations"

# Write the database before extraction, which drops the router's patches
save_stage final

# Time the extracted layout, which needs a clean route
if {$violations > 0} {
    error "final: the route has $violations violations, see $build_dir/reports/final_drc.rpt"
}
extract_stage final
report_top_stage final
report_hold final
report_top_clock final [partition_insertion_delay]
final_gate final
