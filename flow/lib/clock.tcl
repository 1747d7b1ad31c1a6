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

# Report where the macros take their clock
# A macro pin sits on the register tree when its leaf net, or a sibling leaf under the same branch buffer, clocks registers.
proc report_macro_clocks {name} {
    set block [ord::get_db_block]
    set report $::build_dir/reports/$name.rpt
    set channel [open $report a]
    set on_tree 0
    set pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            set registers [clock_net_registers $net]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                foreach input [[$driver getInst] getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                        continue
                    }
                    foreach sibling [[$input getNet] getITerms] {
                        foreach output [[$sibling getInst] getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
                                incr registers [clock_net_registers [$output getNet]]
                            }
                        }
                    }
                }
            }
            if {$registers} {
                incr on_tree
            }
            puts $channel "macro clock [$inst getName]/[[$iterm getMTerm] getName] net [$net getName] registers nearby $registers"
        }
    }
    close $channel
    puts "flow: $on_tree of $pins macro clock pins sit on the register tree"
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
