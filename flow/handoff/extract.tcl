# Hand-off parasitics of a final layout

# Read the layout from its DEF, as sign-off does
source flow/lib/kit.tcl
foreach file [kit_lef {L SL} {fakeregfile_128x64 fakeram7_256x32}] {
    read_lef $file
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_lef $::env(PARTITION_VIEWS)/depth_partition.lef
}
read_def $::env(BUILD_DIR)/final.def

# Give the via cuts the kit's resistance
# The extraction rules hold none. The kit's setRC.tcl gives each cut in kohm.
set channel [open $kit_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        puts [format "extract: %s %.1f ohm" $layer [expr {$kohm * 1000.0}]]
    }
}
close $channel

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "extract: wrote $::env(SPEF_OUT)"
