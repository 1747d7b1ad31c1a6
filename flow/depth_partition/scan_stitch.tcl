# Partition scan stitching

source flow/depth_partition/setup.tcl
source flow/lib/scan.tcl
open_stage 5_global_place

# Stitch four chains on clk
stitch_scan_chains 4 10.0 BUFx2_ASAP7_75t_L
global_connect

estimate_parasitics -placement
save_stage 6_scan_stitch
report_stage 6_scan_stitch
