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

# Mean clock arrival at the top's own registers and at the partitions' registers
proc clock_means {internal_latency} {
    set top {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match u_partition* [get_full_name $pin]]} {
            lappend top [get_property $pin arrival_max_rise]
        }
    }
    set partitions {}
    foreach pin [get_pins -of_objects [get_cells u_partition*] -filter "name == clk"] {
        lappend partitions [expr {[get_property $pin arrival_max_rise] + $internal_latency}]
    }
    return [list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
        [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]]
}

# Balance the partitions' registers against the top's on the extracted routes
# The tree is built on estimated wires, and once routed the top's register tree comes out about 15 ps faster
# against the column trunks than the estimate had it. When the partitions' registers lie later than the target, the
# trunk buffers move up to the input net of the buffer that drives them, which takes that buffer's delay off the
# partitions' path. The move is made where the predicted offset comes closer to the target, or where it overshoots
# the target by no more than reach, since the buffer sizing that follows can only delay the partitions and makes up
# about 20 ps that way. The proc returns 1 if the trunks moved. The moved nets lose their wires, so that the next
# incremental route draws them again.
proc balance_partition_clock {internal_latency target reach} {
    set block [ord::get_db_block]
    lassign [clock_means $internal_latency] top_mean partition_mean
    set offset [expr {$partition_mean - $top_mean}]
    puts [format "flow: clock balance partitions' registers %+.1f ps against the top's mean, target %+.1f ps" \
        $offset $target]

    set trunks {}
    foreach inst [$block getInsts] {
        if {[string match clk_trunk_* [$inst getName]]} {
            lappend trunks $inst
        }
    }
    if {[llength $trunks] != 2} {
        error "clock balance: expected two trunk buffers, found [llength $trunks]"
    }

    # Find the stage above the trunks
    # The tree builder drives both trunks from one buffer, or each from its own buffer of one level.
    set trunk_nets {}
    set drivers {}
    foreach trunk $trunks {
        set net [[$trunk findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock balance: [$net getName] has no driver"
        }
        lappend trunk_nets $net
        lappend drivers [$driver getInst]
    }
    set trunk_nets [lsort -unique $trunk_nets]
    set drivers [lsort -unique $drivers]
    set upper_nets [lsort -unique [lmap driver $drivers { [$driver findITerm A] getNet }]]
    if {[llength $upper_nets] != 1} {
        puts "flow: clock balance left the tree as it is, because the buffers that drive the trunks do not share an input net"
        return 0
    }
    set upper_net [lindex $upper_nets 0]
    set delays [lmap driver $drivers { expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$driver getName]/A] arrival_max_rise]} }]
    set stage_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set predicted [expr {$offset - $stage_delay}]
    puts [format "flow: clock balance moving the trunks above %s (%.1f ps) would give %+.1f ps" \
        [join [lmap driver $drivers { $driver getName }] " and "] $stage_delay $predicted]
    set closer [expr {abs($predicted - $target) < abs($offset - $target)}]
    set within_reach [expr {$offset > $target && $predicted < $target && $target - $predicted <= $reach}]
    if {!$closer && !$within_reach} {
        puts "flow: clock balance left the tree as it is"
        return 0
    }

    foreach trunk $trunks {
        $trunk setDoNotTouch 0
        set input [$trunk findITerm A]
        $input disconnect
        $input connect $upper_net
        $trunk setDoNotTouch 1
    }
    foreach net [concat $trunk_nets [list $upper_net]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "flow: clock balance moved the trunk buffers from %s to %s" \
        [join [lmap net $trunk_nets { $net getName }] " and "] [$upper_net getName]]
    return 1
}

# Size the trunk and channel buffers for the partitions' clock offset
# Sizing keeps every net as it is, so the extracted parasitics stay valid and the offset of each pair of sizes is
# timed exactly. The pair nearest the target wins, among those that keep the slew at the partitions' clock pins
# within max_slew, and the larger cells win a tie. The nets of the buffers lose their wires, so that the next
# incremental route draws them again.
proc size_partition_clock {internal_latency target max_slew} {
    set block [ord::get_db_block]
    set trunks {}
    set channels {}
    foreach inst [$block getInsts] {
        if {[string match clk_trunk_* [$inst getName]]} {
            lappend trunks $inst
        } elseif {[string match clk_channel_* [$inst getName]]} {
            lappend channels $inst
        }
    }
    if {[llength $trunks] != 2 || [llength $channels] != 4} {
        error "clock sizing: expected two trunk and four channel buffers"
    }
    foreach inst [concat $trunks $channels] {
        $inst setDoNotTouch 0
    }
    set trunk_start [[[lindex $trunks 0] getMaster] getName]
    set channel_start [[[lindex $channels 0] getMaster] getName]
    set partition_pins [get_pins -of_objects [get_cells u_partition*] -filter "name == clk"]

    set best {}
    foreach trunk_size {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8} {
        foreach channel_size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f} {
            foreach inst $trunks {
                replace_cell [get_cells [$inst getName]] ${trunk_size}_ASAP7_75t_L
            }
            foreach inst $channels {
                replace_cell [get_cells [$inst getName]] ${channel_size}_ASAP7_75t_L
            }
            lassign [clock_means $internal_latency] top_mean partition_mean
            set offset [expr {$partition_mean - $top_mean}]
            set slew 0.0
            foreach pin $partition_pins {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            puts [format "flow: clock sizing trunks %s channels %s: partitions' registers %+.1f ps, pin slew %.1f ps" \
                $trunk_size $channel_size $offset $slew]
            if {$slew <= $max_slew && ($best eq "" || abs($offset - $target) < [lindex $best 0] - 0.5)} {
                set best [list [expr {abs($offset - $target)}] $trunk_size $channel_size $offset]
            }
        }
    }
    if {$best eq ""} {
        error "clock sizing: no pair of sizes keeps the partitions' clock slew within $max_slew ps"
    }
    lassign $best distance trunk_size channel_size offset
    foreach inst $trunks {
        replace_cell [get_cells [$inst getName]] ${trunk_size}_ASAP7_75t_L
    }
    foreach inst $channels {
        replace_cell [get_cells [$inst getName]] ${channel_size}_ASAP7_75t_L
    }
    set nets {}
    foreach inst [concat $trunks $channels] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "flow: clock sizing chose trunks %s and channels %s (from %s and %s): partitions' registers %+.1f ps" \
        $trunk_size $channel_size $trunk_start $channel_start $offset]
}
