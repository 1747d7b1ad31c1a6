# Top-level settings

set design kilim_dpu
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kilim_dpu"}]
set views_dir [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/depth_partition/views"}]
set macros {}
set sdc_file constraints/kilim_dpu.func.sdc
set scan_enable scan_en

# Reset inputs
# Both resets are asserted asynchronously and released through their own synchronizers, so they carry no input delay.
set async_inputs {rst_n reg_rst_n}

set_thread_count 6

source flow/lib/kit.tcl
source flow/lib/stage.tcl

# Read the partition's abstract and one corner of its timing
proc read_partition_views {corner {physical 0}} {
    if {$physical} {
        read_lef $::views_dir/depth_partition.lef
    }
    read_liberty $::views_dir/depth_partition_[string tolower $corner].lib
}

# Hold the scan enable low for setup work
# The enable fans out to every flop of the die, and its func budget of half a
# period cannot cover that tree. Sign-off holds it low in func, so setup
# repair and reports do the same once the tree is built.
proc hold_scan_enable {} {
    set_case_analysis 0 [get_ports $::scan_enable]
}

# Give M8 and M9 resistance, without which estimates and drop analysis stop
proc upper_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}
