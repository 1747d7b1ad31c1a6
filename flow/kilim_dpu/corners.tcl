# Top-level sessions with several corners

# Open a stage with the kit and the partition views at each corner
# Setup is judged at the first corner and hold at every one.
proc open_top_stage {name corners} {
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty $corner {L SL} {}] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $::views_dir/depth_partition_[string tolower $corner].lib
    }
    read_db $::build_dir/$name.odb
    kit_dont_use
    read_flow_constraints
    kit_wires
    upper_layer_rc
}

# Report setup with the scan enable held, then release it again
proc report_top_stage {name} {
    hold_scan_enable
    report_stage $name
    read_flow_constraints
}

# Report clock arrival at the top's registers and at the partitions' clock pins
# A partition's own registers take its pin arrival plus the mean latency of its registers, which the partition's
# slow view session writes.
proc report_top_clock {name {internal_latency 0.0}} {
    set report $::build_dir/reports/$name.rpt
    set channel [open $report a]
    foreach clock {clk reg_clk} {
        set arrivals {}
        set partition_pins {}
        foreach pin [get_pins -of_objects [get_cells -quiet u_partition*] -filter "name == clk"] {
            lappend partition_pins [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[string match u_partition* [get_full_name $pin]]} {
                continue
            }
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "%s %s registers %d, latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
            $name $clock [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts "flow: $line"
        puts $channel $line
        if {$clock eq "clk"} {
            foreach {pin arrival} $partition_pins {
                set line [format "%s partition pin %s %.1f ps, registers inside at about %.1f ps (%+.1f against the top's mean)" \
                    $name $pin $arrival [expr {$arrival + $internal_latency}] [expr {$arrival + $internal_latency - $mean}]]
                puts "flow: $line"
                puts $channel $line
            }
        }
    }
    close $channel
}

# Mean clock latency of the partition's registers at SS, written with its views
proc partition_insertion_delay {} {
    set channel [open $::views_dir/depth_partition_latency.txt]
    set latency [string trim [read $channel]]
    close $channel
    if {![string is double -strict $latency]} {
        error "flow: no latency in $::views_dir/depth_partition_latency.txt"
    }
    return $latency
}

# Repair hold from the reset pins as scan_shift times them
# In scan_shift, test_mode passes the pins straight to the reset logic, and they are timed as data with their
# hold checked, while func takes them as asynchronous and leaves their hold out. The hold side of those exceptions
# is taken back for this repair, and the func constraints are read again after it.
proc repair_reset_hold {margin} {
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]
    unset_path_exceptions -hold -from [get_ports $::async_inputs]
    repair_timing -hold -hold_margin $margin
    read_flow_constraints
}
