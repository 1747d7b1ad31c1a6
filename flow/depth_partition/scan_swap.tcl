# Partition scan flop swap

source flow/depth_partition/setup.tcl
source flow/lib/scan.tcl
open_stage 3_pdn

swap_scan_flops $scan_enable
global_connect

save_stage 4_scan_swap
