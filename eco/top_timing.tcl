# Revision-2 timing of the frozen top

source flow/kilim_dpu/setup.tcl
source flow/kilim_dpu/corners.tcl
set_thread_count 4
set ::clock_tree_built 1

# Read the top's own layout with the revision-2 partition views
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "final"}]
open_top_stage $stage {SS FF}
if {[file exists $build_dir/$stage.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    read_flow_constraints
} else {
    puts "flow: no $build_dir/$stage.spef, so the top's wires are estimated"
    estimate_parasitics -placement
}
puts "flow: partition views from $views_dir"

# Report setup with the scan enable held, and hold at both corners
report_top_stage ${stage}_rev2
report_hold ${stage}_rev2
report_top_clock ${stage}_rev2 [partition_insertion_delay]
