# Revision-2 ECO of the routed partition

source flow/depth_partition/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
open_stage_corners 0_base {SS FF}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set db [ord::get_db]

# Record the placement of the start
proc is_fill {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

remove_fillers
global_route -start_incremental

# Look up cells and nets by their netlist names
# The database keeps the brackets of an escaped Verilog name as \[ and \].
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc pin_net {name pin} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return [$iterm getNet]
}

proc resolve {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        new {
            set name [lindex $reference 1]
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] $name]
            }
            return $net
        }
        old {
            lassign [lrange $reference 1 end] driver driver_pin load load_pin
            set net [pin_net $driver $driver_pin]
            if {$net eq "NULL" && $load ne "-"} {
                set net [pin_net $load $load_pin]
            }
        }
        port {
            set net [[[ord::get_db_block] findBTerm [lindex $reference 1]] getNet]
        }
        pin {
            set net [pin_net {*}[lrange $reference 1 end]]
        }
        default {
            error "eco: no reference of kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco: [join $reference] has no net in the layout"
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Apply the patch
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "$build_dir/patch.tsv"}]
set channel [open $patch_file]
set patch_lines [split [string trim [read $channel]] \n]
close $channel
puts "flow: eco patch of [llength $patch_lines] lines from $patch_file"

set new_cells {}
set touched_nets {}
set released_nets {}
set chain_inserts {}
foreach line $patch_lines {
    set fields [split $line \t]
    set command [lindex $fields 0]
    switch $command {
        cell {
            lassign [lrange $fields 1 end] name master_name
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            lappend new_cells $inst
        }
        register {
            # Take the scan twin, and hang it on the leaf, enable and chain of a register of the same clock
            lassign [lrange $fields 1 end] name master_name sibling_name
            regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $name]]
            set sibling [find_inst $sibling_name]
            foreach pin {CLK SE} {
                set net [[$sibling findITerm $pin] getNet]
                [$inst findITerm $pin] connect $net
                dict set touched_nets [$net getName] $net
            }
            $inst setLocation {*}[$sibling getLocation]
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
            lappend chain_inserts [list $inst $sibling]
        }
        connect - drive {
            lassign [lrange $fields 1 3] name pin
            set net [resolve [lrange $fields 3 end]]
            connect_pin [find_inst $name] $pin $net
            dict set touched_nets [$net getName] $net
        }
        reconnect {
            lassign [lrange $fields 1 3] name pin
            set inst [find_inst $name]
            set old_net [[$inst findITerm $pin] getNet]
            set net [resolve [lrange $fields 3 end]]
            connect_pin $inst $pin $net
            dict set touched_nets [$net getName] $net
            dict set touched_nets [$old_net getName] $old_net
            lappend released_nets $old_net
        }
        default {
            error "eco: unknown patch command $command"
        }
    }
}

# Put each added register into its neighbour's chain, ahead of it
foreach pair $chain_inserts {
    lassign $pair inst sibling
    set shift_net [[$sibling findITerm SI] getNet]
    set output_net [[$inst findITerm QN] getNet]
    connect_pin $inst SI $shift_net
    connect_pin $sibling SI $output_net
    dict set touched_nets [$shift_net getName] $shift_net
    puts "flow: eco [$inst getName] placed in the chain ahead of [$sibling getName]"
}

# Buffer an added register's data where it comes from a revision-1 net
# The added register sits by its clock leaf, which can lie far from the old net's driver, and the old net's own
# loads would carry that wire: the fw_sat output lost 71 ps to it on the trial layout. A buffer beside the driver
# leaves the old net as it was.
set isolated 0
foreach inst $new_cells {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} {
        continue
    }
    set name "eco_isolate_$isolated"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
    set buffered [odb::dbNet_create $block ${name}_data]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    connect_pin $inst D $buffered
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set touched_nets [$net getName] $net
    dict set touched_nets ${name}_data $buffered
    incr isolated
}
puts "flow: eco buffered the data of $isolated added registers at their old drivers"

# Sweep the gates that drive nothing now
set swept 0
set pending $released_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend pending $input_net
            dict set touched_nets [$input_net getName] $input_net
        }
    }
    odb::dbInst_destroy $driver
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr swept
}
puts "flow: eco swept $swept gates"

# Place the new cells
# An added register stays beside the register whose clock leaf it shares. A select goes beside the register it feeds,
# so that the old wire still brings the late data and the select drives a short one. Other cells go between the pins
# they join, in two rounds so that a cell among new ones follows them.
proc fed_register {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} {
                lappend loads [$other getInst]
            }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isSequential]} {
            return [lindex $loads 0]
        }
    }
    return NULL
}
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            set box [$other_inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach round {1 2} {
    foreach inst $new_cells {
        if {[[$inst getMaster] isSequential] || [string match eco_isolate_* [$inst getName]]} {
            continue
        }
        set register [fed_register $inst]
        if {$register ne "NULL" && [$register isPlaced]} {
            $inst setLocation {*}[$register getLocation]
            $inst setPlacementStatus PLACED
            continue
        }
        set centre [pin_centre $inst]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}

# Put back the start cells that repair shifted
# Repair legalizes the buffers that it adds and may shift a start cell to make room, as it did with an input buffer
# at the west edge. The start cell goes back to its place, and the legalization that follows moves the new cell.
proc restore_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            continue
        }
        lassign [dict get $::start_cells $name] master location orient
        if {[[$inst getMaster] getName] eq $master && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
            $inst setLocation {*}$location
            $inst setOrient $orient
            puts "flow: eco put $name back at its start location"
        }
    }
}

# Lock the start cells around legalization
# Only new and resized cells may move, and the start cells go back to PLACED afterwards.
proc lock_start_cells {} {
    restore_start_cells
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[[$inst getMaster] getName] eq [lindex [dict get $::start_cells $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}
proc unlock_start_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}
lock_start_cells
detailed_placement
unlock_start_cells

# Hold the start cells for the resizer
# Repair may then size and buffer only what the ECO brought, so that the rest of the routed layout stays as it was.
proc hold_start_cells {state} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch $state
        }
    }
}

# Route the nets whose pins changed or whose cells moved
proc route_changes {stage} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed [expr {![dict exists $::start_cells $name]}]
        if {!$changed} {
            lassign [dict get $::start_cells $name] master location orient
            set changed [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
                || [[$inst getMaster] getName] ne $master}]
        }
        if {!$changed} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set ::touched_nets [$net getName] $net
            }
        }
    }
    set count 0
    dict for {name net} $::touched_nets {
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted_nets $name 1
        incr count
    }
    set ::touched_nets {}
    puts "flow: eco $stage rerouting $count nets"
    global_route -end_incremental
    file mkdir $::build_dir/reports
    detailed_route -output_drc $::build_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $::build_dir/reports/eco_antenna.rpt]
    puts "flow: eco $stage $antennas antenna violations"
}

# Buffer the new high-fanout nets
estimate_parasitics -placement
read_flow_constraints
hold_start_cells 1
set before_repair [llength [$block getInsts]]
repair_design
puts "flow: eco design repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
hold_start_cells 0
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose

set rerouted_nets {}
route_changes first

# Repair the changed paths on the extracted wires
# The selects add a gate to the adder and subtractor paths, which had about 25 ps to spare.
extract_stage eco_first
report_stage eco_first
report_hold eco_first
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < 10.0 || $hold_slack < 5.0} {
    global_route -start_incremental
    hold_start_cells 1
    set before_repair [llength [$block getInsts]]
    repair_timing -setup -setup_margin 10
    if {[worst_slack -min] < 5.0} {
        kit_free_delay_cells
        repair_timing -hold -hold_margin 5
        kit_dont_use
    }
    puts "flow: eco timing repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
    hold_start_cells 0
    lock_start_cells
    detailed_placement
    unlock_start_cells
    check_placement -verbose
    route_changes second
}
set rerouted [dict size $rerouted_nets]

# Fill and count the router's violations
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

# Count the changes against the start
set added 0
set resized 0
set moved 0
set finals {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    dict set finals $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts "eco: resized $name from $master to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        puts "eco: moved $name from $location to [$inst getLocation]"
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {![dict exists $finals $name]} {
        incr removed
    }
}
puts "flow: eco cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $rerouted"

save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
puts "flow: wrote $build_dir/final.v"

# Time the extracted layout
extract_stage final
report_stage final
report_hold final
