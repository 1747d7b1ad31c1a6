# Hand-off constraints against sign-off

source flow/lib/kit.tcl
set config $::env(CHECK_CONFIG)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_FOLDER)
set sdc $::env(CHECK_SDC)
set tolerance 1.0

# Read sign-off's worst slacks of this case
set channel [open $::env(CHECK_REPORT)]
set report [read $channel]
close $channel
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> value]} {
        error "handoff-sdc: $::env(CHECK_REPORT) has no $key"
    }
    set signoff($side) [expr {$value * 1000.0}]
}

# Read the kit's Liberty for the Vt flavours that the netlist uses
set channel [open $folder/$level.v]
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:R|L|SL)\M} [read $channel]]]
close $channel
set flavours [lmap suffix $flavours { string range $suffix 11 end }]
foreach file [kit_liberty $corner $flavours {fakeregfile_128x64 fakeram7_256x32}] {
    read_liberty $file
}
if {$level eq "kilim_dpu"} {
    read_liberty $::env(CHECK_PARTITION)/depth_partition_[string tolower $corner].lib
}

# Read the hand-off netlist, parasitics and constraints alone
read_verilog $folder/$level.v
link_design $level

# Time each arc as sign-off's timer does
source $::env(CHECK_TIMER_SETTINGS)
read_spef $folder/$level.spef
read_sdc $sdc

# Hold the file's units to the session's
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp -line {^set_units -time (\S+) -capacitance (\S+)$} $text -> time_unit capacitance_unit]} {
    error "handoff-sdc: $sdc states no units"
}
set session_units "[sta::unit_scale_abbreviation time]s [sta::unit_scale_abbreviation capacitance]F"
if {"$time_unit $capacitance_unit" ne $session_units} {
    error "handoff-sdc: $sdc is in $time_unit and $capacitance_unit, the session in $session_units"
}

# Count the unconstrained endpoints
# The timer's check lists them only where it finds some. It also lists a data pin that only a path delay times,
# such as a reset synchronizer's first D pin in func, and one that a tie cell or case analysis holds constant. Sign-off
# counts neither, so a listed pin with a slack on either side, or with a constant value, is left out.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set lines [lsearch -all -inline -not -regexp [split $text \n] {^(\[(WARNING|INFO) |$)}]
set listed {}
if {[llength $lines]} {
    if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]
        || $count != [llength $lines] - 1} {
        error "handoff-sdc: cannot read the check of unconstrained endpoints: [lindex $lines 0]"
    }
    set listed [lmap line [lrange $lines 1 end] { string trim $line }]
}
set open {}
set timed 0
set held 0
foreach name $listed {
    set pin [sta::get_port_pin_error pin $name]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr held
    } elseif {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
        incr timed
    } else {
        lappend open $name
    }
}
foreach name [lrange $open 0 9] {
    puts "handoff-sdc: unconstrained $name"
}

# Compare the worst slacks with sign-off's
set slack(setup) [worst_slack -max]
set slack(hold) [worst_slack -min]
set result pass
set words {}
foreach side {setup hold} {
    set offset [expr {$slack($side) - $signoff($side)}]
    if {abs($offset) > $tolerance} {
        set result FAIL
    }
    lappend words [format "%s %.3f ps (sign-off %.3f, %+.3f)" $side $slack($side) $signoff($side) $offset]
}
if {[llength $open]} {
    set result FAIL
}
puts [format "handoff-sdc: %s %s %s %s, %d unconstrained (%d more listed: %d timed by a path delay, %d constant): %s" \
    $config $mode $corner [join $words ", "] [llength $open] [expr {$timed + $held}] $timed $held $result]
if {$result ne "pass"} {
    report_checks -path_delay min_max -format full_clock_expanded -digits 3
    exit 1
}
