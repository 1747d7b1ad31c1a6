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
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 7_place
report_stage 7_place
