# Worst slack of the memory path groups
# Reads the stage named by PATH_STAGE from the build folder and writes one line a group to
# reports/path_groups_STAGE.tsv: the accumulate loop (a bin memory's read data through the operand select and the
# 32-bit complex add), the background stage (the background memory's read data), the memories' enables at their
# clock gates and at the macros, setup at the slow corner and hold at the fast one. Behind the tree the clocks are
# propagated; before it they are ideal. A group with no path is an error, not a blank.

source flow/depth_partition/setup.tcl
set stage $::env(PATH_STAGE)
if {[string match 7_* $stage]} {
    set ::clock_tree_built 0
} else {
    set ::clock_tree_built 1
}
open_stage_corners $stage {SS FF}
set_case_analysis 0 [get_ports $::scan_enable]
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

proc group_slack {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc pins {args} {
    set found {}
    foreach pattern $args {
        set found [concat $found [get_pins -quiet $pattern]]
    }
    if {[llength $found] == 0} {
        error "path groups: no pin matches $args"
    }
    return $found
}

set groups [list \
    loop [list -through [pins *u_bin_ram.u_macro/rdata_out*]] \
    background_stage [list -through [pins *u_background_ram.u_macro/rd_out*]] \
    enables_at_macros [list -to [pins *u_bin_ram.u_macro/ren_in *u_bin_ram.u_macro/wen_in *u_background_ram.u_macro/ce_in]] \
    background_inputs [list -to [pins *u_background_ram.u_macro/ce_in *u_background_ram.u_macro/we_in \
        *u_background_ram.u_macro/addr_in* *u_background_ram.u_macro/wd_in*]]]
if {[llength [get_pins -quiet *u_read_gate.u_icg/ENA]]} {
    lappend groups enables_at_gates [list -to [pins *u_read_gate.u_icg/ENA *u_write_gate.u_icg/ENA *u_access_gate.u_icg/ENA]]
}

set report $::build_dir/reports/path_groups_$stage.tsv
set channel [open $report w]
puts $channel "group\tsetup_SS_ps\thold_FF_ps"
foreach {group selection} $groups {
    set setup [group_slack max SS {*}$selection]
    set hold [group_slack min FF {*}$selection]
    if {$setup eq "" || $hold eq ""} {
        error "path groups: $group has no path"
    }
    puts $channel "$group\t$setup\t$hold"
    puts "flow: $stage $group setup $setup ps at SS, hold $hold ps at FF"
}
close $channel
