# Port timing of a hand-off view or netlist

source flow/lib/kit.tcl
set level $::env(MODEL_LEVEL)
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set sdc $::env(MODEL_SDC)
set folder $::env(MODEL_FOLDER)
set out $::env(MODEL_OUT)

# Read the kit's Liberty of this corner
# The sequential cells come from the copies whose clock gates have no condition on their falling arc, as sign-off
# reads them.
set flavours {L SL}
if {$side eq "netlist"} {
    set channel [open $folder/$level.v]
    set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:R|L|SL)\M} [read $channel]]]
    close $channel
    set flavours [lmap suffix $flavours { string range $suffix 11 end }]
    if {"L" ni $flavours} {
        lappend flavours L
    }
}
foreach file [kit_liberty $corner $flavours {fakeregfile_128x64 fakeram7_256x32}] {
    set copy $::env(MODEL_LIBERTY)/[file tail $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}

# Read the netlist and parasitics, or the view alone in its one-cell netlist
if {$side eq "netlist"} {
    if {$level eq "kilim_dpu"} {
        read_liberty $::env(MODEL_PARTITION)/depth_partition_[string tolower $corner].lib
    }
    read_verilog $folder/$level.v
    link_design $level
    read_spef $folder/$level.spef
} else {
    read_liberty $::env(MODEL_VIEW)
    read_verilog $::env(MODEL_WRAPPER)
    link_design ${level}_model
}

# Read the mode's hand-off constraints
# The file names the level as its current design, which the one-cell netlist's top is not, so that line is skipped
# there.
set channel [open $sdc]
set text [read $channel]
close $channel
if {$side eq "view"} {
    set lines [split $text \n]
    set kept [lsearch -all -inline -not -regexp $lines {^current_design }]
    if {[llength $lines] - [llength $kept] != 1} {
        error "model: $sdc does not name its current design once"
    }
    set sdc [file rootname $out].sdc
    set channel [open $sdc w]
    puts $channel [join $kept \n]
    close $channel
}
read_sdc $sdc

# Write each data port's worst setup and hold slack
# A port with no timed path gives INF on that side.
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set clock_names [lmap port $clock_ports { get_full_name $port }]
set channel [open $out w]
set inputs {}
set outputs {}
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
        [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_names} {
        continue
    }
    set direction [get_property $port direction]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $channel [join [list port $name $direction $setup $hold] \t]
    if {$direction eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

# Write each port-to-port path's setup and hold slack
set pairs 0
foreach path_delay {max min} {
    foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay $path_delay \
            -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        puts $channel [join [list path "$start>$end" $path_delay [get_property $path_end slack]] \t]
        incr pairs
    }
}
close $channel
puts [format "model: %s %s %s %s, %d inputs, %d outputs, %d port-to-port path ends, clocks %s" \
    $level $side $corner [file tail $::env(MODEL_SDC)] [llength $inputs] [llength $outputs] $pairs $clock_names]
puts "model: wrote $out"

# Report the paths through named ports, to look into a miss
if {[info exists ::env(MODEL_REPORT)]} {
    foreach name $::env(MODEL_REPORT) {
        foreach path_delay {max min} {
            report_checks -through [get_ports $name] -path_delay $path_delay -format full_clock_expanded \
                -fields {slew capacitance input_pins} -digits 3
        }
    }
}
