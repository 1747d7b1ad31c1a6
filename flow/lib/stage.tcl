# Stage databases and reports

# Read the flow constraints
# The scan enable is released in the flow so that shift paths get hold repair too. Sign-off holds it in each mode.
# Behind the clock tree the port delays take the registers' mean clock arrival at the time of reading, so the
# constraints are read again whenever the parasitics change.
proc read_flow_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports $::scan_enable]
}

# Keep a reserve of setup slack on the ECO's landing registers while repairing
# The reserve is added to the clock's 22 ps of setup uncertainty at those registers' clock pins, and taken off again
# before anything is reported.
proc reserve_eco_setup {on} {
    set pins [get_pins -quiet $::eco_landing_clock_pins]
    if {[llength $pins] == 0} {
        error "reserve: no clock pin matches $::eco_landing_clock_pins"
    }
    if {$on} {
        set_clock_uncertainty -setup [expr {22.0 + $::eco_reserve}] $pins
    } else {
        set_clock_uncertainty -setup 22.0 $pins
    }
}

# Open the database of an earlier stage
proc open_stage {name {corner SS}} {
    foreach file [kit_liberty $corner {L SL} $::macros] {
        read_liberty $file
    }
    read_db $::build_dir/$name.odb
    kit_dont_use
    read_flow_constraints
    kit_wires
}

# Write the database and its DEF
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "flow: wrote $::build_dir/$name.odb and .def"
}

# Report timing and area of a stage
proc report_stage {name} {
    file mkdir $::build_dir/reports
    set report $::build_dir/reports/$name.rpt
    set channel [open $report w]
    puts $channel "stage $name"
    close $channel
    report_design_area >> $report
    report_worst_slack -max -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_checks -path_delay max -group_path_count 10 -format end >> $report
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    puts "flow: $name worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
}

# Open a stage with several corners loaded
# Setup binds at the slow corner and hold at the fast one, so repairs see both in one session.
proc open_stage_corners {name corners} {
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty $corner {L SL} $::macros] {
            read_liberty -corner $corner $file
        }
    }
    read_db $::build_dir/$name.odb
    kit_dont_use
    read_flow_constraints
    kit_wires
}

# Report hold at each corner
proc report_hold {name} {
    set report $::build_dir/reports/$name.rpt
    foreach corner_name $::corners {
        set slack [worst_slack -min -scene $corner_name]
        puts "flow: $name worst hold slack at $corner_name [format %.1f $slack] ps"
        set channel [open $report a]
        puts $channel "worst hold slack at $corner_name [format %.1f $slack]"
        close $channel
        report_checks -path_delay min -scenes $corner_name -group_path_count 3 -digits 1 >> $report
    }
}

# Extract the routed wires and time with them
# The extraction reaches timing through a SPEF, read once for each corner.
proc extract_stage {name} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/$name.spef
    }
    read_flow_constraints
}

# Stop the flow on faults that a finished layout must not have
# Counts unrouted signal nets, cells with an unconnected supply pin, constraint gaps (unconstrained endpoints,
# unclocked registers, loops, unmatched generated clocks, ports without delays) and negative setup or hold slack at
# each loaded corner. Any count above zero ends the stage with an error, after the report is written. The level's
# setup names its asynchronous inputs in async_inputs.
proc final_gate {name} {
    set block [ord::get_db_block]
    set report $::build_dir/reports/${name}_gate.rpt
    set faults {}

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        lappend faults "[llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
    }

    set unsupplied {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unsupplied [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $unsupplied]} {
        lappend faults "[llength $unsupplied] unconnected supply pins, such as [lrange $unsupplied 0 4]"
    }

    # Allow the asynchronous inputs, and the cell inputs up to the first flip-flops, to go without a delay
    # Hold repair may put a chain of delay cells between a reset pin and its synchronizer.
    set allowed {}
    foreach port $::async_inputs {
        lappend allowed $port
        set nets [list [[$block findBTerm $port] getNet]]
        for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    lappend allowed [$inst getName]/[[$iterm getMTerm] getName]
                    if {[[$inst getMaster] isSequential]} {
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    set gaps_file $::build_dir/reports/${name}_constraint_gaps.rpt
    check_setup -verbose > $gaps_file
    set gaps {}
    set channel [open $gaps_file]
    while {[gets $channel line] >= 0} {
        set item [string trim $line]
        if {$item eq "" || [string match "Warning:*" $item]} {
            continue
        }
        if {[lsearch -exact $allowed $item] < 0} {
            lappend gaps $item
        }
    }
    close $channel
    if {[llength $gaps]} {
        lappend faults "[llength $gaps] constraint gaps in $gaps_file, such as [lrange $gaps 0 4]"
    }

    # Take setup with the scan enable held low, as in the func mode, and hold with it free
    set_case_analysis 0 [get_ports $::scan_enable]
    foreach corner_name $::corners {
        set setup [worst_slack -max -scene $corner_name]
        if {$setup < 0.0} {
            lappend faults "setup slack [format %.1f $setup] ps at $corner_name"
        }
    }
    read_flow_constraints
    foreach corner_name $::corners {
        set hold [worst_slack -min -scene $corner_name]
        if {$hold < 0.0} {
            lappend faults "hold slack [format %.1f $hold] ps at $corner_name"
        }
    }

    set channel [open $report w]
    puts $channel "gate $name: [llength $faults] faults"
    foreach fault $faults {
        puts $channel $fault
    }
    close $channel
    if {[llength $faults]} {
        error "gate: $name has [join $faults {; }]"
    }
    puts "flow: $name gate passed (routes, supplies, constraints, slack)"
}

# Move each input port's buffer to its pin where placement left it more than 10 um away
# The timing-driven placement buffers some inputs far inside, and buffer_ports then leaves them be. A long wire
# between a pin and its buffer would make the timing view's driver delay longer than the extracted net gives. The
# detailed placement that follows finds the nearest free site. The clock ports' root buffers are moved after the tree
# is built.
proc move_input_buffers {{ports {}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set limit [expr {10 * [$block getDbUnitsPerMicron]}]
    set moved 0
    if {![llength $ports]} {
        set ports [all_inputs -no_clocks]
    }
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set buffer [[lindex [$net getITerms] 0] getInst]
        set master [$buffer getMaster]
        if {![string match BUF* [$master getName]]} {
            continue
        }
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        lassign [$buffer getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < $limit} {
            continue
        }
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        incr moved
    }
    puts "flow: $moved input buffers moved to their pins, of [llength $ports] ports"
}

# Keep the buffer that each input port drives
# A timing view gives an input pin its whole net as one lumped load, so a long wire between the pin and its buffer
# makes the view's driver delay a few ps longer than the extracted net gives. Repair may not move or remove the
# buffer, nor buffer the pin's net. Ports that drive anything but one buffer, such as an enable held by case
# analysis, stay free, as do ports whose names match a pattern in skip.
proc keep_input_buffers {{skip {}}} {
    set kept 0
    foreach port [all_inputs -no_clocks] {
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [get_full_name $port]]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        set net [get_nets -quiet -of_objects $port]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1 || ![string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
            continue
        }
        set_dont_touch $net
        incr kept
    }
    puts "flow: $kept input buffers kept at their pins"
}
