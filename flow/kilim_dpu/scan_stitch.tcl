# Top-level scan stitching

source flow/kilim_dpu/setup.tcl
source flow/lib/scan.tcl
read_partition_views SS
open_stage 5_global_place
set block [ord::get_db_block]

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

# Stitch one chain from scan_in[bit] to scan_out[bit]
# A chain never ends on the first stage of a synchronizer, because sign-off
# would read that flop at the scan output as an unsynchronized crossing.
proc stitch_chain {bit flops} {
    set block [ord::get_db_block]
    for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
        if {![regexp {\.(meta|stage1)\$} [[lindex $flops $index] getName]]} {
            break
        }
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $flops {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${bit}_[llength [$block getNets]]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Free the output port from its tie
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
    }

    # Drive the port from the last flop
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bit"]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    puts "scan: chain $bit holds [llength $flops] flops and ends at [$last getName]"
}

# Stitch three chains on clk and one on reg_clk
set bit 32
foreach group [scan_order $core_flops 3 10.0] {
    stitch_chain $bit $group
    incr bit
}
stitch_chain 35 [lindex [scan_order $register_flops 1 10.0] 0]
global_connect

estimate_parasitics -placement
hold_scan_enable
save_stage 6_scan_stitch
report_stage 6_scan_stitch
