# Partition fill and final database

source flow/depth_partition/setup.tcl
set ::clock_tree_built 1
open_stage_corners 9_route {SS FF}

# Fill the rows
# Decap cells are left out, because decap placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
save_stage final

# Time the extracted layout
extract_stage final
report_stage final
report_hold final
final_gate final
