# Partition abstract and timing views

source flow/depth_partition/setup.tcl
source flow/handoff/timing_view.tcl
source $::env(ABSTRACT_SCRIPT)

# Read one corner a session
# With several corners loaded, every view would get the slow clock-to-output and hide hold misses at the top. The
# sequential cells come from the copies that sign-off's timer reads.
set corner $::env(VIEW_CORNER)
foreach file [kit_liberty $corner {L SL} $macros] {
    set copy $::env(LIBERTY_COPIES)/[file tail $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}
read_db $build_dir/final.odb

# Read the parasitics that are handed off
# They are extracted as sign-off extracts. The flow's own extraction gives about 6% more capacitance.
read_spef $build_dir/extracted.spef

# Read the constraints without port drivers
# write_timing_model would count the clock port's driver into every arc. The partition's ports time alike in both
# modes, so the func constraints serve for one view a corner.
set port_drivers 0
set clock_tree_built 1
read_sdc $sdc_file

file mkdir $build_dir/views
set corner_name [string tolower $corner]
write_timing_view ${design}_$corner_name $build_dir/views/${design}_$corner_name.lib

# Write the mean clock latency of the registers, from the slow session
# The top balances its own registers against it. The view's clock-tree paths give only the earliest and latest
# register, and their midrange lay 18 ps short of the mean. The top's trunk drives the pin with about 25 ps of slew,
# which the latency is measured with, after the views are written.
if {$corner eq "SS"} {
    set_input_transition 25 [get_ports clk]
    set latencies {}
    foreach pin [all_registers -clock clk -clock_pins] {
        lappend latencies [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set channel [open $build_dir/views/${design}_latency.txt w]
    puts $channel [format "%.1f" $mean]
    close $channel
    puts [format "flow: mean register clock latency %.1f ps over %d registers" $mean [llength $latencies]]
}

# Write the abstract once, from the slow session
# The obstructions are the partition's own shapes, unmerged, within 2 um of its edges, and solid further in. Merged
# or layer-wide obstructions buried the M4 side pins, and the top's router then broke spacing at every pin it reached.
if {$corner eq "SS"} {
    write_block_abstract $build_dir/views/$design.lef
    # Give each signal pin the block's own wire that overlaps it, which the abstract lists as an obstruction
    puts [exec python3 scripts/absorb_pin_shapes.py $build_dir/views/$design.lef]

    # Cut the M6 supply straps into pieces of the top's M7 pitch
    # The top's drop analysis takes a block's current at the centre of each of its supply pin shapes, so full-length
    # straps would put the whole current in the middle of the partition. The cuts fall 0.9 um into each 5.4 um
    # period, where no M7 strap of the top crosses in either column (they lie 2.46 to 4.76 um in); the top's grid
    # stage checks this.
    puts [exec python3 scripts/split_supply_pins.py $build_dir/views/$design.lef --layer M6 --pitch 5.4 --phase 0.9]
    puts "flow: wrote $build_dir/views/$design.lef"
}
