# Partition clock tree and hold repair

source flow/depth_partition/setup.tcl
source flow/lib/clock.tcl
open_stage_corners 7_place {SS FF}

# Estimate clock wires on M5
# The kit's clock wire value (51 ohm/um) is far above M5's 19, and trees sized by it come out deep and late.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build one tree for registers, gates and macros
# Each macro's clock pin sits behind its clock gate. The tree builder counts the gate and the leaf buffer behind it into
# the gated branch, so the gate is clocked earlier and the macro's pin stays near the registers' mean. PART_CTS_ARGS
# carries the tool's own bound on skew, which must stay inside the 33 ps (5% of the period) that the port registers
# may lie from their mean arrival, and is held tighter so that the top's trunks can balance the partitions.
set cts_args [expr {[info exists ::env(PART_CTS_ARGS)] ? $::env(PART_CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -apply_ndr none {*}$cts_args
detailed_placement

# Read the constraints again behind the tree
# The port budgets count from the registers' mean clock arrival, which only exists once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
report_clock_tree 8_cts_tree
report_memory_clocks 8_cts_tree

# Repair setup at the slow corner
# The margin is the 15 ps that the memories' inputs and their clock gates' enables must keep behind the tree.
reserve_eco_setup 1
repair_timing -setup -setup_margin 15
reserve_eco_setup 0
detailed_placement

# Repair hold at every corner
# The memories need 50 ps of hold on every input. The margin covers the few picoseconds that flat timing and extraction take
# from a block. Setup is repaired in the same call, because hold buffers on the port paths would otherwise use up its margin.
estimate_parasitics -placement
read_flow_constraints
kit_free_delay_cells
reserve_eco_setup 1
repair_timing -setup_margin 15 -hold_margin 10
reserve_eco_setup 0
kit_dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_flow_constraints
save_stage 8_cts
report_stage 8_cts
report_hold 8_cts
report_clock_tree 8_cts
report_memory_clocks 8_cts
report_register_branches 8_cts
