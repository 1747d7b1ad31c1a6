# Depth partition settings

set design depth_partition
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/depth_partition"}]
set macros {fakeregfile_128x64 fakeram7_256x32}
set sdc_file constraints/depth_partition.func.sdc
set scan_enable scan_en
set async_inputs {}

# Fix the thread count so that runs repeat exactly
set_thread_count 8

source flow/lib/kit.tcl
source flow/lib/stage.tcl
