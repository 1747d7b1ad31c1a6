# Top-level clock tree and hold repair

source flow/kilim_dpu/setup.tcl
source flow/kilim_dpu/corners.tcl
source flow/lib/clock.tcl
open_top_stage 7_place {SS FF}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the column trunks
# Each column gets one buffer in its middle channel, over the partitions' clock pins. Its net runs on M7 up and down
# the column, the same length each way, to a buffer in each of the two channels that hold the pins, and each of these
# drives the two partitions that face it. A single buffer on all four pins left them a slew of 170 ps.
proc channel_middle {lower_instance upper_instance} {
    set block [ord::get_db_block]
    set lower [[[$block findInst $lower_instance] getBBox] yMax]
    set upper [[[$block findInst $upper_instance] getBBox] yMin]
    return [expr {($lower + $upper) / 2.0 / [$block getDbUnitsPerMicron]}]
}
set trunk_buffers {}
for {set column 0} {$column < 2} {incr column} {
    set first [expr {4 * $column}]
    set box [[[$block findInst u_partition$first] findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set channel_inputs {}
    foreach pair {0 2} {
        set lower u_partition[expr {$first + $pair}]
        set upper u_partition[expr {$first + $pair + 1}]
        set y [channel_middle $lower $upper]
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [list $lower/clk $upper/clk]] \
            -location [list $x $y] -buffer_name clk_channel_${column}_$pair -net_name clk_channel_${column}_$pair]
        lappend trunk_buffers [get_full_name $buffer]
        lappend channel_inputs [get_full_name $buffer]/A
        puts [format "flow: channel buffer %s at %.3f %.3f um drives %s and %s" [get_full_name $buffer] $x $y $lower $upper]
    }
    set y [channel_middle u_partition[expr {$first + 1}] u_partition[expr {$first + 2}]]
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins $channel_inputs] \
        -location [list $x $y] -buffer_name clk_trunk_$column -net_name clk_trunk_$column]
    lappend trunk_buffers [get_full_name $buffer]
    puts [format "flow: column %d trunk buffer %s at %.3f %.3f um" $column [get_full_name $buffer] $x $y]
}
detailed_placement
foreach name $trunk_buffers {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

# Build the register trees
# The trunk buffers are sinks of the clk tree, and the tree counts the trunk and the partitions' insertion delay behind
# them as their view gives it. CTS_ARGS carries the tool's bound on skew: without it the tree spent 100 ps of skew
# between the two columns' trunks on timing.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -clk_nets clk -root_buf BUFx12f_ASAP7_75t_L {*}$cts_args \
    -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -apply_ndr none

# Build the reg_clk tree on its own bound
# Under the clk tree's bound the builder left the three registers beside the register port's pins on a branch of
# their own, 30 ps ahead of the rest.
set reg_cts_args [expr {[info exists ::env(REG_CTS_ARGS)] ? $::env(REG_CTS_ARGS) : ""}]
clock_tree_synthesis -clk_nets reg_clk -root_buf BUFx12f_ASAP7_75t_L {*}$reg_cts_args \
    -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -apply_ndr none

# Move each root buffer to its clock pin
# The timing view gives the clock pin its whole net as one lumped load, and 74 um of wire from the pin to the root
# put every output's clock-to-output 2 ps later in the view than on the extracted net.
move_input_buffers [get_ports {clk reg_clk}]
detailed_placement

# Read the constraints again behind the tree
# The port budgets count from the registers' mean clock arrival, which only exists once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
set internal_latency [partition_insertion_delay]
report_clock_tree 8_cts_tree
report_top_clock 8_cts_tree $internal_latency


# Repair setup at the slow corner
hold_scan_enable
repair_timing -setup -setup_margin 10
detailed_placement

# Repair hold at every corner
# The scan enable is released, so that the shift paths get hold buffers too. The margin covers the difference between
# the estimate and the extracted routes, and the partitions' hold requirements from their views.
estimate_parasitics -placement
read_flow_constraints
kit_free_delay_cells
repair_timing -hold -hold_margin 15
repair_reset_hold 15
kit_dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_flow_constraints
save_stage 8_cts
report_top_stage 8_cts
report_hold 8_cts
report_clock_tree 8_cts
report_top_clock 8_cts $internal_latency
