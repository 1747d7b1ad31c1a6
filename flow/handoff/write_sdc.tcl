# Hand-off constraints of one level, mode and corner

source flow/lib/kit.tcl
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set raw $::env(SDC_RAW)

# Read one corner and the final layout
# Sign-off times one corner a session, so the mean clock arrival and the register nearest it are that corner's.
# The sequential cells are read from copies whose clock gates have no condition on their falling arc, as sign-off
# reads them for a layout with clock gates. With scan_en held high the condition disables the default arc in this
# timer and moves the gated registers' clock (0.7 ps on the partition's mean at SS).
foreach file [kit_liberty $corner {L SL} {fakeregfile_128x64 fakeram7_256x32}] {
    set copy $::env(SDC_LIBERTY)/[file tail $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}
foreach file [kit_lef {L SL} {fakeregfile_128x64 fakeram7_256x32}] {
    read_lef $file
}
if {$level eq "kilim_dpu"} {
    read_liberty $::env(PARTITION_VIEWS)/depth_partition_[string tolower $corner].lib
    read_lef $::env(PARTITION_VIEWS)/depth_partition.lef
}
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(SDC_SPEF)

# Read the mode's constraints behind the tree
set clock_tree_built 1
source constraints/$level.$mode.sdc
write_sdc -digits 4 $raw
puts "sdc: wrote $raw"

# Report the mean clock arrival of each clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "sdc: %s %s %s mean clock arrival of %s %.2f ps" $level $mode $corner $name [mean_clock_arrival $name]]
}

# Write the early and late arrival at each reference pin
set channel [open $raw]
set names {}
foreach {words name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $channel]] {
    lappend names $name
}
close $channel
set channel [open $::env(SDC_REFERENCES) w]
puts $channel "units time [sta::unit_scale_abbreviation time]s capacitance [sta::unit_scale_abbreviation capacitance]F"
foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel [format "%s\t%.6f\t%.6f" $name $early $late]
    puts [format "sdc: reference %s early %.2f late %.2f ps" $name $early $late]
}
close $channel
