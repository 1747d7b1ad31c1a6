# Stage databases and reports

# Read the flow constraints
# The scan enable is released in the flow so that shift paths get hold repair too. Sign-off holds it in each mode.
# Behind the clock tree the port delays take the registers' mean clock arrival at the time of reading, so the
# constraints are read again whenever the parasitics change.
proc read_flow_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports $::scan_enable]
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
