# Endpoint slacks of a partition stage

source flow/depth_partition/setup.tcl
set stage $::env(PATH_STAGE)
set ::clock_tree_built [expr {![string match {[1-7]_*} $stage]}]
open_stage_corners $stage {SS FF}
set_case_analysis 0 [get_ports $::scan_enable]
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
}

# Time on the extracted routes where the stage has them
if {[file exists $::build_dir/$stage.spef]} {
    foreach corner {SS FF} {
        read_spef -corner $corner $::build_dir/$stage.spef
    }
    read_flow_constraints
    set_case_analysis 0 [get_ports $::scan_enable]
    set source "extracted routes"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}

# Write each endpoint's setup slack at SS and hold slack at FF
set report $::build_dir/reports/endpoints_$stage.tsv
set channel [open $report w]
set count 0
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set slacks {}
    foreach {side scene} {max SS min FF} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
        lappend slacks [expr {$path eq "" ? "INF" : [get_property $path slack]}]
    }
    puts $channel [join [concat [list $name] $slacks] \t]
    incr count
}
close $channel
if {$count == 0} {
    error "endpoints: $stage has no endpoint"
}
puts "flow: $stage $count endpoints on $source written to $report"
