# Stage databases and reports

# Read the flow constraints
# The scan enable is released in the flow so that shift paths get hold repair too. Sign-off holds it in each mode.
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
