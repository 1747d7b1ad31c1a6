# Scan wire of a stitched top

read_db $::env(WIRE_DB)
set block [ord::get_db_block]

# Locate instance centres and port centres
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Follow a net through repeaters to the next scan input, a partition's scan input or a scan output port
proc next_stop {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [list flop $inst]
            }
            if {$master eq "depth_partition" && [string match scan_in* $pin]} {
                return [list partition $iterm]
            }
            if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Sum each chain from its scan input port, or a partition's scan output, to its scan output port
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set starts {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend starts [list $bit [centre [$bterm getBBox]] [$bterm getNet]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "depth_partition"} continue
    regexp {(\d+)$} [$inst getName] -> partition
    for {set chain 0} {$chain < 4} {incr chain} {
        set iterm [$inst findITerm "scan_out\[$chain\]"]
        lassign [$iterm getAvgXY] found x y
        lappend starts [list "[expr {4 * $partition + $chain}]s" [list $x $y] [$iterm getNet]]
    }
}
foreach start [lsort -dictionary -index 0 $starts] {
    lassign $start name point net
    set wire 0
    set flops 0
    while 1 {
        set stop [next_stop $net]
        if {![llength $stop]} {
            error "wire: chain $name stops at [$net getName]"
        }
        lassign $stop kind object
        if {$kind eq "flop"} {
            set next [centre [$object getBBox]]
            incr wire [distance $point $next]
            set point $next
            set net [[$object findITerm QN] getNet]
            incr flops
        } elseif {$kind eq "port"} {
            incr wire [distance $point [centre [$object getBBox]]]
            break
        } else {
            lassign [$object getAvgXY] found x y
            incr wire [distance $point [list $x $y]]
            break
        }
    }
    set total [expr {$total + $wire / double($dbu)}]
    puts [format "wire: %s %d top flops, %s, %.0f um" $name $flops $kind [expr {$wire / double($dbu)}]]
}
puts [format "wire: total %.0f um" $total]
