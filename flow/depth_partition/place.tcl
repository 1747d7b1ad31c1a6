# Partition detailed placement and repair

source flow/depth_partition/setup.tcl
open_stage 6_scan_stitch
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Move each input's buffer to its pin and keep it there
move_input_buffers
keep_input_buffers

# Repair slew and load
repair_design
detailed_placement

# Repair setup at the slow corner
# The margin is the 25 ps that every path group must keep at placement, for the tree and for the revision-2 ECO,
# which lands on the background stage and the lanes' sample copies and can't touch a revision-1 cell.
estimate_parasitics -placement
reserve_eco_setup 1
repair_timing -setup -setup_margin 25
reserve_eco_setup 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 7_place
report_stage 7_place
