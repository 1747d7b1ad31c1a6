# Worst slack of the memory path groups
# Reads the stage named by PATH_STAGE from the build folder and writes one line a group to
# reports/path_groups_STAGE.tsv, with the worst setup slack at the slow corner, the worst hold slack at the fast one
# and the number of failing endpoints of each. The background memory is read a cycle ahead of its stage, so the
# background groups are its inputs (port paths), its read data into the word register, and the stage from that
# register and the update register into the lanes' copy registers and the update register. Behind the tree the
# clocks are propagated; before it they are ideal. A group with no path is an error, not a blank.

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

proc group_paths {kind corner args} {
    return [find_timing_paths -path_delay $kind -scenes $corner {*}$args]
}

proc group_slack {kind corner args} {
    set paths [group_paths $kind $corner -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_endpoints {kind corner args} {
    set count 0
    foreach path [group_paths $kind $corner -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0 {*}$args] {
        if {[get_property $path slack] < 0} {
            incr count
        }
    }
    return $count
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

# Registers of one bus, as the flat netlist names its bits (NAME[BIT]...), or one pin of each
proc registers {bus {pin ""}} {
    set found {}
    foreach cell [get_cells -quiet *$bus*] {
        if {[string match "*$bus\\\[*" [get_property $cell full_name]]} {
            if {$pin eq ""} {
                lappend found $cell
            } else {
                lappend found [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
            }
        }
    }
    if {[llength $found] == 0} {
        error "path groups: no register of $bus"
    }
    return $found
}

# Select the groups
set stage_starts [concat [registers u_background.ram_word] [registers u_background.update]]
set stage_ends [concat [pins *u_lane.copy_x*/D] [registers u_background.update D]]
set groups [list \
    loop [list -through [pins *u_bin_ram.u_macro/rdata_out*]] \
    background_stage [list -from $stage_starts -to $stage_ends] \
    background_read [list -through [pins *u_background_ram.u_macro/rd_out*] \
        -to [pins *u_background.ram_word*/D]] \
    enables_at_macros [list -to [pins *u_bin_ram.u_macro/ren_in *u_bin_ram.u_macro/wen_in *u_background_ram.u_macro/ce_in]] \
    background_inputs [list -to [pins *u_background_ram.u_macro/ce_in *u_background_ram.u_macro/we_in \
        *u_background_ram.u_macro/addr_in* *u_background_ram.u_macro/wd_in*]]]
if {[llength [get_pins -quiet *u_read_gate.u_icg/ENA]]} {
    lappend groups enables_at_gates [list -to [pins *u_read_gate.u_icg/ENA *u_write_gate.u_icg/ENA *u_access_gate.u_icg/ENA]]
}

# Measure each group
# A group under the margin also gets its worst setup path in reports/path_groups_STAGE.paths.
set margin 25.0
set report $::build_dir/reports/path_groups_$stage.tsv
set paths_report $::build_dir/reports/path_groups_$stage.paths
file delete -force $paths_report
set channel [open $report w]
puts $channel "group\tsetup_SS_ps\tsetup_failing\thold_FF_ps\thold_failing"
foreach {group selection} $groups {
    set setup [group_slack max SS {*}$selection]
    set hold [group_slack min FF {*}$selection]
    if {$setup eq "" || $hold eq ""} {
        close $channel
        error "path groups: $group has no path"
    }
    set setup_failing [failing_endpoints max SS {*}$selection]
    set hold_failing [failing_endpoints min FF {*}$selection]
    puts $channel "$group\t$setup\t$setup_failing\t$hold\t$hold_failing"
    puts "flow: $stage $group setup $setup ps at SS ($setup_failing failing), hold $hold ps at FF ($hold_failing failing)"
    if {$setup < $margin} {
        report_checks -path_delay max -scenes SS {*}$selection -format full_clock_expanded -digits 1 \
            -fields {slew fanout} >> $paths_report
    }
}
close $channel
