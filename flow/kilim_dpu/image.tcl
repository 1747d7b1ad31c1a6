# Picture of the placed top level

set build_dir [file normalize $::env(BUILD_DIR)]
set views_dir [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/depth_partition/views"}]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $kit_dir/lef/$lef.lef
}
read_lef $views_dir/depth_partition.lef
read_def $build_dir/7_place.def

# Leave the grid out of the picture so that cells and partitions show
foreach net {VDD VSS} {
    set supply [[ord::get_db_block] findNet $net]
    foreach wire [$supply getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach port [$supply getBTerms] {
        foreach shape [$port getBPins] {
            odb::dbBPin_destroy $shape
        }
    }
}
save_image -resolution 0.15 $build_dir/kilim_dpu.png
puts "image: wrote $build_dir/kilim_dpu.png"
