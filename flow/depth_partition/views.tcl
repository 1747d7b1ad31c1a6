# Partition abstract and timing views

source flow/depth_partition/setup.tcl

# Read one corner a session
# With several corners loaded, every view would get the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach file [kit_liberty $corner {L SL} $macros] {
    read_liberty $file
}
read_db $build_dir/final.odb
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
# The obstructions are the partition's own shapes, unmerged, within 2 um of its edges, and solid further in. Merged
# or layer-wide obstructions buried the M4 side pins, and the top's router then broke spacing at every pin it reached.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $build_dir/views/$design.lef
    puts "flow: wrote $build_dir/views/$design.lef"
}
