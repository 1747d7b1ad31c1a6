# Timing view writer

# Write the timing view of the loaded layout under the constraints read
# A Liberty check counts from the clock pin, so the propagated view's setup arc of a port holds its register's clock
# latency. Where the constraints bound a port's worst path by a max delay that ignores clock latency (a reset into
# its synchronizer), that arc is taken from a second view written with ideal clocks, whose transition is the one at
# the capturing register's clock pin.
proc write_timing_view {library file} {
    write_timing_model -library_name $library $file
    puts "flow: wrote $file"

    set bounded {}
    set transitions {}
    foreach port [all_inputs -no_clocks] {
        set path_end [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$path_end eq "" || ![$path_end is_path_delay] || [$path_end target_clk_delay] != 0.0} {
            continue
        }
        set clock [get_property $path_end endpoint_clock]
        set clock_pin [get_property $path_end endpoint_clock_pin]
        set clock_port [get_full_name [get_property $clock sources]]
        lappend bounded [get_full_name $port]:$clock_port
        dict set transitions [get_name $clock] [get_property $clock_pin slew_max_rise]
        puts [format "flow: %s bounded without clock latency, captured at %s (latency %.1f ps, transition %.1f ps)" \
            [get_full_name $port] [get_full_name $clock_pin] [get_property $clock_pin arrival_min_rise] \
            [get_property $clock_pin slew_max_rise]]
    }
    if {![llength $bounded]} {
        return
    }

    # Write the ideal view and take the bounded ports' setup arcs from it
    dict for {name transition} $transitions {
        set_clock_transition $transition [get_clocks $name]
    }
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name $library $file.ideal
    set_propagated_clock [all_clocks]
    puts [exec python3 scripts/liberty_arcs.py splice --view $file --from $file.ideal --arc setup_rising --suffix ideal \
        {*}$bounded]
    file delete $file.ideal
}
