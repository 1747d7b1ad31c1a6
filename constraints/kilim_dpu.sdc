# Kilim-DPU top constraints

# Select the mode
set core_period [dict get {func 666.6 scan_shift 10000.0} $sdc_mode]
set register_period 10000.0
set test_value [expr {$sdc_mode eq "scan_shift" ? 1 : 0}]

# Define the core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the register clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls per mode
# Case analysis: scan_en and test_mode are low in func and high in scan_shift, where test_mode also bypasses the reset synchronizers.
set_case_analysis $test_value [get_ports scan_en]
# Case analysis: see scan_en above.
set_case_analysis $test_value [get_ports test_mode]

# Model the board side
# The drivers are left out while timing views are written, because the views would count them into every arc.
set_load 5.0 [all_outputs]
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# List the core scan chains
# Chains 0 to 34 shift on clk and chain 35 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Budget the register port and its scan chain
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[35]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[35]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

if {$sdc_mode eq "func"} {

    # Budget the sample stream and the east bins
    set_input_delay {*}$core_outside -max 260 [get_ports smp_*]
    set_input_delay {*}$core_outside -min 0 [get_ports smp_*]
    set_output_delay {*}$core_outside -max 330 [get_ports bin_*]
    set_output_delay {*}$core_outside -min 0 [get_ports bin_*]

    # Budget the core scan chains and test controls
    # The chains only shift in scan_shift. In func they carry no traffic and get a token budget of 50 ps each way, so that every port is still timed.
    set core_scan_inputs [get_ports [concat {scan_en test_mode} $core_scan_in]]
    set core_scan_outputs [get_ports $core_scan_out]
    set_input_delay {*}$core_outside -max 50 $core_scan_inputs
    set_input_delay {*}$core_outside -min 0 $core_scan_inputs
    set_output_delay {*}$core_outside -max 50 $core_scan_outputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs

    # Bound the asynchronous resets
    # rst_n and reg_rst_n are asserted asynchronously and enter two-flop synchronizers. Their paths are bounded to one period of the receiving clock, and hold is not checked.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
    # Hold: see the bound on rst_n above.
    set_false_path -hold -from [get_ports rst_n]
    # Bound: see rst_n above.
    set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
    # Hold: see the bound on rst_n above.
    set_false_path -hold -from [get_ports reg_rst_n]

} else {

    # Budget every port in shift
    # All ports take 4 ns each way in scan_shift, as the reset pins do while test_mode bypasses their synchronizers.
    set core_inputs [get_ports [concat {smp_* rst_n scan_en test_mode} $core_scan_in]]
    set core_outputs [get_ports [concat {bin_*} $core_scan_out]]
    set_input_delay {*}$core_outside -max 4000 $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set_output_delay {*}$core_outside -max 4000 $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs
    set_input_delay {*}$register_outside -max 4000 [get_ports reg_rst_n]
    set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]
}

# Bound the clock domain crossings
# clk and reg_clk are asynchronous. Each crossing passes a synchronizer or a handshake, so its path is bounded to one core period and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound: see the crossings above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold: see the crossings above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold: see the crossings above.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
