# Top-level abstract and timing views for chip integration

source flow/kilim_dpu/setup.tcl
source $::env(ABSTRACT_SCRIPT)

# Read one corner a session
# With several corners loaded, every view would get the slow clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
foreach file [kit_liberty $corner {L SL} {}] {
    read_liberty $file
}
read_partition_views $corner
read_db $build_dir/final.odb
upper_layer_rc
read_spef $build_dir/final.spef

# Read the constraints without port drivers
# write_timing_model would count the clock port's driver into every arc.
set port_drivers 0
set clock_tree_built 1
read_sdc $sdc_file

file mkdir $build_dir/views
set corner_name [string tolower $corner]
write_timing_model -library_name ${design}_$corner_name $build_dir/views/${design}_$corner_name.lib
puts "flow: wrote $build_dir/views/${design}_$corner_name.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    write_block_abstract $build_dir/views/$design.lef
    # Give each signal pin the block's own wire that overlaps it, which the abstract lists as an obstruction
    puts [exec python3 scripts/absorb_pin_shapes.py $build_dir/views/$design.lef]
    puts "flow: wrote $build_dir/views/$design.lef"
}
