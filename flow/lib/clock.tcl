# Clock tree helpers

# Count the registers that a clock net drives
proc clock_net_registers {net} {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    return $registers
}

# Report insertion delay and skew
proc report_clock_tree {name} {
    set report $::build_dir/reports/$name.rpt
    foreach corner $::corners {
        set channel [open $report a]
        puts $channel "clock tree at $corner"
        close $channel
        report_clock_latency -scenes $corner >> $report
        report_clock_skew -scenes $corner >> $report
        report_clock_latency -scenes $corner
    }
}

# Report the memories' clock arrivals against the registers' mean
# Each memory's clock comes through its clock gate and the leaf buffer that the tree builder puts behind the gate. The
# builder counts both into the gated branch, so the gate sits earlier in the tree and the memory's clock pin stays near
# the registers' mean, as it did when the memory was a plain sink. The report gives each pin's offset and the cells
# between it and its gate, so that a pin off the mean or a branch without its gate shows.
proc report_memory_clocks {name} {
    set report $::build_dir/reports/$name.rpt
    set block [ord::get_db_block]
    set sum 0.0
    set registers 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
            incr registers
        }
    }
    set mean [expr {$sum / $registers}]
    set channel [open $report a]
    puts $channel [format "register clock mean %.1f ps over %d registers" $mean $registers]
    set low 1e9
    set high -1e9
    set ungated 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match *clk [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set offset [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            set chain {}
            set net [$iterm getNet]
            while {[llength $chain] < 4} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    lappend chain "net [$net getName]"
                    break
                }
                set master [[[$driver getInst] getMaster] getName]
                lappend chain $master
                if {[string match ICG* $master]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {![string match ICG* [lindex $chain end]]} {
                incr ungated
            }
            puts $channel [format "memory clock %s %+.1f ps from the register mean, through %s" $pin $offset [join $chain { < }]]
        }
    }
    close $channel
    puts [format "flow: memory clock pins %+.1f to %+.1f ps from the register mean (%.1f ps), %d without a gate" \
        $low $high $mean $ungated]
}

# Report each clock branch's register arrivals
# A branch is the clock gate that a register's clock comes through, or the clock port, with the number of buffers
# between them. The branches with the earliest and latest means set the spread that the top's trunks can't balance.
proc report_register_branches {name} {
    set report $::build_dir/reports/$name.rpt
    set branches [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            continue
        }
        set source port
        set buffers 0
        set input $pin
        while {$buffers < 16} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            if {$driver eq ""} {
                break
            }
            set driver_cell [get_cells -of_objects $driver]
            if {[string match ICG* [get_property $driver_cell ref_name]]} {
                set source [get_property $driver_cell full_name]
                break
            }
            set input [lindex [get_pins -of_objects $driver_cell -filter "direction == input"] 0]
            incr buffers
        }
        dict lappend branches "$source $buffers" [get_property $pin arrival_max_rise]
    }
    set rows {}
    dict for {branch arrivals} $branches {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend rows [list $mean $branch [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set channel [open $report a]
    foreach row [lsort -real -index 0 $rows] {
        lassign $row mean branch count low high
        puts $channel [format "branch %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $branch $count $low $high $mean]
    }
    close $channel
    set first [lindex [lsort -real -index 0 $rows] 0]
    set last [lindex [lsort -real -index 0 $rows] end]
    puts [format "flow: register branches from %s (mean %.1f ps) to %s (mean %.1f ps)" \
        [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0]]
}
