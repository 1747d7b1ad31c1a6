# Scan insertion by database edits

# Swap plain flops for scan flops
# DFFHQNx* and SDFHx* share D, CLK and QN, so each flop is rebuilt under its own name with SE on the enable and SI on its own D until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "scan: no scan twin for [[$inst getMaster] getName]"
        }
        set name [$inst getName]
        set pins {}
        foreach pin {D CLK QN} {
            dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect [dict get $pins D]
        incr swapped
    }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# Order flops along a snake
# The flops are cut into one group per chain from west to east. Each group runs down and up columns of about column_width, so a chain starts and ends at the north edge.
proc scan_order {flops chains column_width} {
    set located {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    set located [lsort -integer -index 0 $located]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set groups {}
    set count [llength $located]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set group [lrange $located [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set west [lindex $group 0 0]
        set east [lindex $group end 0]
        set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $column_width * $dbu)))}]
        set step [expr {max(1.0, double($east - $west + 1) / $columns)}]
        set ordered {}
        for {set column 0} {$column < $columns} {incr column} {
            set members {}
            foreach entry $group {
                set index [expr {min($columns - 1, int(([lindex $entry 0] - $west) / $step))}]
                if {$index == $column} {
                    lappend members $entry
                }
            }
            set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -integer $direction -index 1 $members] {
                lappend ordered [lindex $entry 2]
            }
        }
        lappend groups $ordered
    }
    return $groups
}

# Stitch the chains by location
# A chain runs from scan_in[k] through the SI pins to scan_out[k]. The tie that held scan_out[k] low in the RTL is taken off and a buffer drives the port.
proc stitch_scan_chains {chains column_width buffer_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set chain 0
    foreach group [scan_order $flops $chains $column_width] {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $previous
        }
        foreach inst $group {
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Free the output port from its tie
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_dead_driver $driver
            }
        }

        # Drive the port from the last flop
        set last [lindex $group end]
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
        $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        puts "scan: chain $chain holds [llength $group] flops"
        incr chain
    }
}

# Remove a cell, and the ties behind it, once its outputs drive nothing
proc remove_dead_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength [$net getITerms]] == [llength $drivers]} {
            foreach driver $drivers {
                remove_dead_driver $driver
            }
        }
    }
}
