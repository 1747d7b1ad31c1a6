# Top-level abstract and timing views for chip integration

source flow/kilim_dpu/setup.tcl
source flow/handoff/timing_view.tcl
source $::env(ABSTRACT_SCRIPT)

# Read one corner a session
# With several corners loaded, every view would get the slow clock-to-output and hide hold misses at the chip level.
# The sequential cells come from the copies that sign-off's timer reads.
set corner $::env(VIEW_CORNER)
foreach file [kit_liberty $corner {L SL} {}] {
    set copy $::env(LIBERTY_COPIES)/[file tail $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}
read_partition_views $corner
read_db $build_dir/final.odb

# Read the parasitics that are handed off
# They are extracted as sign-off extracts. The flow's own extraction gives about 6% more capacitance.
read_spef $build_dir/extracted.spef

# Read one mode's constraints without port drivers
# write_timing_model would count the clock port's driver into every arc. The modes need a view each, because
# test_mode reroutes the resets around their synchronizers in scan_shift.
set mode $::env(VIEW_MODE)
set port_drivers 0
set clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

file mkdir $build_dir/views
set name ${design}_${mode}_[string tolower $corner]
write_timing_view $name $build_dir/views/$name.lib

# Write the abstract once, from the slow func session
if {$corner eq "SS" && $mode eq "func"} {
    write_block_abstract $build_dir/views/$design.lef
    # Give each signal pin the block's own wire that overlaps it, which the abstract lists as an obstruction
    puts [exec python3 scripts/absorb_pin_shapes.py $build_dir/views/$design.lef]
    puts "flow: wrote $build_dir/views/$design.lef"
}
