# Partition detailed placement and repair

source flow/depth_partition/setup.tcl
open_stage 6_scan_stitch
estimate_parasitics -placement

# Buffer the ports and repair slew and load
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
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
