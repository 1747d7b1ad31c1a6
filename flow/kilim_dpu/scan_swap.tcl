# Top-level scan flop swap

source flow/kilim_dpu/setup.tcl
source flow/lib/scan.tcl
read_partition_views SS
open_stage 3_pdn

swap_scan_flops $scan_enable
global_connect
hold_scan_enable

save_stage 4_scan_swap
report_stage 4_scan_swap
