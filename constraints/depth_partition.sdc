# Depth partition constraints

# Select the mode
set partition_period [dict get {func 666.6 scan_shift 10000.0} $sdc_mode]
set shift_enable [expr {$sdc_mode eq "scan_shift" ? 1 : 0}]

# Define the core clock
create_clock -name clk -period $partition_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Hold the scan enable per mode
# Case analysis: scan_en is held low in func and high in scan_shift, so each mode times only its own path through the scan flops and clock gates.
set_case_analysis $shift_enable [get_ports scan_en]

# Model the neighbours
# The neighbour is a register's buffer on either side. The drivers are left out while timing views are written, because the views would count them into every arc.
set_load 5.0 [all_outputs]
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Budget the port paths
# Every port path runs between a register here and one in the neighbour (the top's row entry, the west partition's fw_ registers or the east partition's bin output). The sending side gets 45% of the period and the receiving side 55%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set send_share 0.45
set receive_share 0.55
set partition_inputs [get_ports {rst side scan_en scan_in[*] dl_* ub_*}]
set partition_outputs [get_ports {scan_out[*] fw_* bin_*}]
set_input_delay {*}$outside -max [expr {$send_share * $partition_period}] $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max [expr {$receive_share * $partition_period}] $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories further
# The memories have a typical view only, so their delays get 10% in place of 5% at every corner.
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
