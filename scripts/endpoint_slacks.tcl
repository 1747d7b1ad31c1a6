# Endpoint slacks of a hand-off netlist

source flow/lib/kit.tcl
set level $::env(ENDPOINT_LEVEL)
set folder $::env(ENDPOINT_FOLDER)
set corner $::env(ENDPOINT_CORNER)
set out $::env(ENDPOINT_OUT)

# Read the kit's Liberty for the Vt flavours that the netlist uses
# The sequential cells come from the copies that sign-off's timer reads.
set channel [open $folder/$level.v]
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:R|L|SL)\M} [read $channel]]]
close $channel
set flavours [lmap suffix $flavours { string range $suffix 11 end }]
if {"L" ni $flavours} {
    lappend flavours L
}
foreach file [kit_liberty $corner $flavours {fakeregfile_128x64 fakeram7_256x32}] {
    set copy $::env(ENDPOINT_LIBERTY)/[file tail $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}
if {$level eq "kilim_dpu"} {
    read_liberty $::env(ENDPOINT_PARTITION)/depth_partition_[string tolower $corner].lib
}

# Read the hand-off netlist and parasitics
# OpenROAD links a netlist only over a technology, so the kit's LEF and the partition's abstract are read too.
foreach file [kit_lef {L SL} {fakeregfile_128x64 fakeram7_256x32}] {
    read_lef $file
}
if {$level eq "kilim_dpu"} {
    read_lef $::env(ENDPOINT_PARTITION)/depth_partition.lef
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef

# Read the hand-off SDC, or the project's constraints as sign-off reads them behind the tree
if {[info exists ::env(ENDPOINT_SDC)]} {
    set source $::env(ENDPOINT_SDC)
    read_sdc $source
} else {
    set source constraints/$level.$::env(ENDPOINT_MODE).sdc
    set clock_tree_built 1
    read_sdc $source
}

# Write every endpoint's setup and hold slack
# An endpoint that no path reaches on a side gives INF there. Where the pin's slack reads INF, the paths to it are
# searched as well. A max delay without -to ends at a pin behind which case analysis stops the path, and such a pin
# was listed as an endpoint in one session and not in the other.
# Take the pins from a file instead, where the other session timed endpoints that this one does not list
if {[info exists ::env(ENDPOINT_PINS)]} {
    set channel [open $::env(ENDPOINT_PINS)]
    set pins [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
} else {
    set pins [lsort [lmap pin [sta::endpoints] { get_full_name $pin }]]
}
set count 0
set searched 0
set channel [open $out w]
foreach pin $pins {
    set object [sta::get_port_pin_error pin $pin]
    set slacks {}
    foreach side {max min} {
        set slack [get_property $object slack_$side]
        if {$slack eq "INF"} {
            set path_end [lindex [find_timing_paths -to $object -path_delay $side] 0]
            if {$path_end ne ""} {
                set slack [get_property $path_end slack]
                incr searched
            }
        }
        lappend slacks $slack
    }
    puts $channel [join [concat [list $pin] $slacks] \t]
    incr count
}
close $channel
puts [format "endpoints: %s %s %s, %d endpoints written to %s, %d slacks found by a path search" \
    $level $corner $source $count $out $searched]
