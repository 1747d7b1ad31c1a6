# Top-level scan stitching

source flow/kilim_dpu/setup.tcl
source flow/lib/scan.tcl
read_partition_views SS
open_stage 5_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
set core_flops [domain_flops clk]
set register_flops [domain_flops reg_clk]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $core_flops] + [llength $register_flops] != $scan_flops} {
    error "scan: [expr {$scan_flops - [llength $core_flops] - [llength $register_flops]}] scan flops on neither clock"
}

# Read the partition chains' lengths
set partition_log [expr {[info exists ::env(PARTITION_STITCH_LOG)] ? $::env(PARTITION_STITCH_LOG) : \
    "build/depth_partition/logs/6_scan_stitch.log"}]
set channel [open $partition_log]
set partition_lengths [lrepeat 4 0]
foreach {line chain count} [regexp -all -inline -line {^scan: chain (\d+) holds (\d+) flops} [read $channel]] {
    lset partition_lengths $chain $count
}
close $channel
if {0 in $partition_lengths} {
    error "scan: $partition_log does not give the length of every partition chain ($partition_lengths)"
}

# Size the segments and the top's own chains
# Each of the 32 partition chains gets a segment behind it, so that it reaches the length of the three core chains.
set segment_chains [expr {8 * [llength $partition_lengths]}]
set balanced [expr {round(double([llength $core_flops] + 8 * [tcl::mathop::+ {*}$partition_lengths]) / ($segment_chains + 3))}]
set segment_sizes [lmap length $partition_lengths { expr {max(1, $balanced - $length)} }]
puts "scan: partition chains hold $partition_lengths flops, segments $segment_sizes, balanced length $balanced"

# Locate instances, pins and ports
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    list $x $y
}
proc port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Order flops from a start point, always to the nearest one left
proc nearest_order {flops start} {
    set left {}
    foreach inst $flops {
        lappend left [list $inst [centre $inst]]
    }
    set ordered {}
    set point $start
    while {[llength $left]} {
        set best 0
        set best_distance [distance $point [lindex $left 0 1]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set gap [distance $point [lindex $left $index 1]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        lappend ordered [lindex $left $best 0]
        set point [lindex $left $best 1]
        set left [lreplace $left $best $best]
    }
    return $ordered
}

# Keep a chain from ending on the first stage of a synchronizer
# Sign-off would read that flop at the scan output as an unsynchronized crossing, so the nearest other flop is moved to the end.
set moved_ends 0
proc move_synchronizer_end {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
        if {![regexp {\.(meta|stage1)\$} [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index != [llength $flops] - 1} {
        incr ::moved_ends
    }
    concat [lreplace $flops $index $index] [list [lindex $flops $index]]
}

# Drive a scan output port from a chain's last flop
# The port's old driver, and the buffers behind it, are taken off once nothing else reads them.
proc drive_scan_port {bit net last} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bit"]
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

# Thread flops onto a net through their scan inputs, and return the last flop's output net
proc thread_flops {net flops bit} {
    set block [ord::get_db_block]
    foreach inst $flops {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${bit}_[llength [$block getNets]]"]
            [$inst findITerm QN] connect $net
        }
    }
    return $net
}

# Sum the Manhattan wire from a start point through the flops to the output port
proc scan_wire {start flops bit} {
    set total 0
    set point $start
    foreach inst $flops {
        set next [centre $inst]
        incr total [distance $point $next]
        set point $next
    }
    expr {($total + [distance $point [port_point "scan_out\[$bit\]"]]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Stitch one of the top's own chains from scan_in[bit] to scan_out[bit]
proc stitch_chain {bit flops} {
    set block [ord::get_db_block]
    set flops [move_synchronizer_end $flops]
    set wire [scan_wire [port_point "scan_in\[$bit\]"] $flops $bit]
    set net [thread_flops [[$block findBTerm "scan_in\[$bit\]"] getNet] $flops $bit]
    drive_scan_port $bit $net [lindex $flops end]
    puts [format "scan: chain %d holds %d flops and ends at %s, scan wire %.0f um" $bit [llength $flops] \
        [[lindex $flops end] getName] $wire]
    return $wire
}

# Stitch a segment behind partition chain k, from the partition's scan_out[k] to the top's scan_out[bit]
proc stitch_segment {bit partition chain flops} {
    set flops [move_synchronizer_end $flops]
    set pin [$partition findITerm "scan_out\[$chain\]"]
    set wire [scan_wire [pin_point $pin] $flops $bit]

    # Give the partition pin a net of its own where it drives the port directly
    set source [$pin getNet]
    if {[llength [$source getBTerms]]} {
        $pin disconnect
        set source [odb::dbNet_create [ord::get_db_block] "scan_segment_$bit"]
        $pin connect $source
    }
    set net [thread_flops $source $flops $bit]
    drive_scan_port $bit $net [lindex $flops end]
    set length [expr {[lindex $::partition_lengths $chain] + [llength $flops]}]
    puts [format "scan: chain %d holds %d flops, %d in %s chain %d and %d in its segment ending at %s, scan wire %.0f um" \
        $bit $length [lindex $::partition_lengths $chain] [$partition getName] $chain [llength $flops] \
        [[lindex $flops end] getName] $wire]
    return $wire
}

# Find the partition columns and rows
set partitions {}
foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_partition$index]
    lappend partitions [list $index [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
}
set west_edge [tcl::mathfunc::min {*}[lmap entry $partitions { lindex $entry 1 }]]
set east_edge 0
foreach entry $partitions {
    set east_edge [expr {max($east_edge, [[[lindex $entry 3] getBBox] xMax])}]
}
set west_column [lsort -integer -index 2 [lmap entry $partitions { expr {[lindex $entry 1] == $west_edge ? $entry : [continue]} }]]
set east_column [lsort -integer -index 2 [lmap entry $partitions { expr {[lindex $entry 1] != $west_edge ? $entry : [continue]} }]]
if {[llength $west_column] != 4 || [llength $east_column] != 4} {
    error "scan: expected two columns of four partitions"
}

# Split the core flops into the east collector and the west strip
# The collector's output registers stand east of the east column; every other core flop counts with the west strip.
set collector {}
set strip {}
foreach inst $core_flops {
    if {[lindex [centre $inst] 0] > $east_edge} {
        lappend collector [list $inst {*}[centre $inst]]
    } else {
        lappend strip [list $inst {*}[centre $inst]]
    }
}
puts "scan: [llength $collector] core flops in the east collector, [llength $strip] in the west strip"

# Cut both regions into four bands of equal count from south to north, one beside each row
proc bands {located} {
    set located [lsort -integer -index 2 $located]
    set count [llength $located]
    lmap row {0 1 2 3} { lrange $located [expr {$row * $count / 4}] [expr {($row + 1) * $count / 4 - 1}] }
}
set collector_bands [bands $collector]
set strip_bands [bands $strip]

# Draw the segments of each row
# A west partition's segments take the strip band's easternmost flops. An east partition's segments take the
# row's collector flops first and then more of the strip band's easternmost flops, so some cross the die on M7.
set segments {}
set segment_wire 0.0
set strip_left {}
foreach row {0 1 2 3} {
    set west_partition [lindex $west_column $row 3]
    set east_partition [lindex $east_column $row 3]

    # Share the collector band between the east partition's chains
    set band [lsort -integer -index 2 [lindex $collector_bands $row]]
    set count [llength $band]
    set from_collector {}
    set from_strip {}
    foreach chain {0 1 2 3} size $segment_sizes {
        set share [lrange $band [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
        if {[llength $share] > $size} {
            foreach entry [lrange $share $size end] {
                lappend strip_left $entry
            }
            set share [lrange $share 0 [expr {$size - 1}]]
        }
        lappend from_collector [lmap entry $share { lindex $entry 0 }]
        lappend from_strip [expr {$size - [llength $share]}]
    }

    # Take the strip band's easternmost flops for both partitions
    set needed [expr {[tcl::mathop::+ {*}$segment_sizes] + [tcl::mathop::+ {*}$from_strip]}]
    set band [lsort -integer -decreasing -index 1 [lindex $strip_bands $row]]
    if {[llength $band] < $needed} {
        error "scan: row $row needs $needed strip flops and its band holds [llength $band]"
    }
    foreach entry [lrange $band $needed end] {
        lappend strip_left $entry
    }
    set start [pin_point [$west_partition findITerm "scan_out\[0\]"]]
    set taken [nearest_order [lmap entry [lrange $band 0 [expr {$needed - 1}]] { lindex $entry 0 }] $start]

    # Cut the ordered strip flops, the west partition's segments first
    set next 0
    foreach chain {0 1 2 3} size $segment_sizes {
        set flops [lrange $taken $next [expr {$next + $size - 1}]]
        incr next $size
        set pin [pin_point [$west_partition findITerm "scan_out\[$chain\]"]]
        lappend segments [list [expr {4 * [lindex $west_column $row 0] + $chain}] $west_partition $chain \
            [nearest_order $flops $pin]]
    }
    foreach chain {0 1 2 3} extra $from_strip {
        set flops [lrange $taken $next [expr {$next + $extra - 1}]]
        incr next $extra
        set pin [pin_point [$east_partition findITerm "scan_out\[$chain\]"]]
        set first [nearest_order [lindex $from_collector $chain] $pin]
        set point [expr {[llength $first] ? [centre [lindex $first end]] : $pin}]
        lappend segments [list [expr {4 * [lindex $east_column $row 0] + $chain}] $east_partition $chain \
            [concat $first [nearest_order $flops $point]]]
    }
}

# Stitch the segments
foreach segment [lsort -integer -index 0 $segments] {
    set segment_wire [expr {$segment_wire + [stitch_segment {*}$segment]}]
}

# Stitch the rest of the strip into three chains on clk and one on reg_clk
set core_wire 0.0
set core_lengths {}
set bit 32
foreach group [scan_order [lmap entry $strip_left { lindex $entry 0 }] 3 10.0] {
    set core_wire [expr {$core_wire + [stitch_chain $bit $group]}]
    lappend core_lengths [llength $group]
    incr bit
}
stitch_chain 35 [lindex [scan_order $register_flops 1 10.0] 0]
global_connect

# Report the balance
set lengths [lmap segment $segments { expr {[lindex $partition_lengths [lindex $segment 2]] + [llength [lindex $segment 3]]} }]
set longest [tcl::mathfunc::max {*}$lengths {*}$core_lengths]
puts [format "scan: segments hold %d top flops, scan wire %.0f um; chains 32 to 34 %.0f um" \
    [tcl::mathop::+ {*}[lmap segment $segments { llength [lindex $segment 3] }]] $segment_wire $core_wire]
puts "scan: $moved_ends chain ends moved off a synchronizer's first stage"
set all_lengths [concat $lengths $core_lengths]
set mean [expr {double([tcl::mathop::+ {*}$all_lengths]) / [llength $all_lengths]}]
set shortest [tcl::mathfunc::min {*}$all_lengths]
puts [format "scan: clk chains hold %d to %d flops, mean %.1f" $shortest $longest $mean]

# Hold every clk chain within 1% of the mean
# A pattern shifts as long as the longest chain, so the chains are balanced rather than held under a fixed count.
if {$longest > 1.01 * $mean || $shortest < 0.99 * $mean} {
    error "scan: clk chains hold $shortest to $longest flops, not within 1% of the mean [format %.1f $mean]"
}

estimate_parasitics -placement
hold_scan_enable
save_stage 6_scan_stitch
report_stage 6_scan_stitch
