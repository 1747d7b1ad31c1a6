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

# Registers on which the revision-2 ECO lands
# The ECO puts a select in front of the update register and a gate in front of the lanes' sample copies, and it can't
# touch a revision-1 cell, so the repairs keep eco_reserve ps more setup slack on them. Reports time them as usual.
set eco_landing_clock_pins {u_background.update*/CLK g_lane*.u_lane.copy_x*/CLK}
set eco_reserve 30.0
