# Flat timing across the levels

source flow/lib/kit.tcl
set macros {fakeregfile_128x64 fakeram7_256x32}
set check_dir $::env(CHECK_DIR)
set_thread_count $::env(CHECK_THREADS)

# Write one level's netlist and parasitics
# A level that is placed but not routed has no extracted parasitics, so its
# placement estimate is written as SPEF and stands in for extraction.
if {$::env(FLAT_STEP) eq "export"} {
    set level $::env(FLAT_LEVEL)
    foreach file [kit_liberty SS {L SL} $macros] {
        read_liberty $file
    }
    if {$level eq "kilim_dpu"} {
        read_liberty build/depth_partition/views/depth_partition_ss.lib
    }
    read_db $::env(FLAT_DB)
    if {$::env(FLAT_SPEF) ne ""} {
        file copy -force $::env(FLAT_SPEF) $check_dir/$level.spef
    } else {
        kit_wires
        estimate_parasitics -placement -spef_file $check_dir/$level.spef
    }
    write_verilog $check_dir/$level.v
    puts "flat: wrote $check_dir/$level.v and $level.spef"
    exit 0
}

# Read one corner and both netlists
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach file [kit_liberty $corner {L SL} $macros] {
    read_liberty $file
}
read_verilog $check_dir/depth_partition.v
read_verilog $check_dir/kilim_dpu.v
link_design kilim_dpu

# Annotate the top and each partition copy
read_spef $check_dir/kilim_dpu.spef
for {set copy 0} {$copy < 8} {incr copy} {
    read_spef -path u_partition$copy $check_dir/depth_partition.spef
}

# Read the top constraints of the mode
# Clocks are ideal until both levels have their trees.
set clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc constraints/kilim_dpu.$mode.sdc

# Derate the memories as the partition's constraints do
# The top's constraints hold no memory, so the flat session adds the memories' 10% itself.
set memory_instances [get_cells -hierarchical -filter "ref_name =~ fakeregfile_128x64 || ref_name =~ fakeram7_256x32"]
if {[llength $memory_instances] != 136} {
    puts "flat: found [llength $memory_instances] memories, not 136"
    puts "flat: $mode $corner FAIL"
    exit 1
}
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
puts "flat: [llength $memory_instances] memories derated by 10%"

# Report the worst paths
set report $check_dir/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
# Write the clock arrivals of each level's registers
if {$clock_tree_built} {
    set channel [open $check_dir/clock.$mode.$corner.rpt w]
    foreach clock {clk reg_clk} {
        # Collect the late arrival of every register, so that no OCV derate separates two of them
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set level [expr {[string match u_partition?/* [get_full_name $pin]] ? "depth_partition" : "kilim_dpu"}]
            dict lappend arrivals $level [get_property $pin arrival_max_rise]
        }
        dict for {level values} $arrivals {
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $channel [format "clock: %s %s min %.1f max %.1f mean %.1f count %d" $level $clock \
                [lindex $values 0] [lindex $values end] $mean [llength $values]]
        }
    }
    close $channel
}

# Report the worst paths out of and into the memories
foreach {direction option} {from -from into -to} {
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $option $memory_instances -path_delay $delay] 0]
        lappend slacks [get_property $path slack]
    }
    puts [format "flat: %s %s paths %s the memories setup %.1f ps, hold %.1f ps" $mode $corner $direction {*}$slacks]
}
report_checks -path_delay max -from $memory_instances >> $report
report_checks -path_delay max -to $memory_instances >> $report

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat: %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat: $mode $corner FAIL"
    exit 1
}
puts "flat: $mode $corner pass"
