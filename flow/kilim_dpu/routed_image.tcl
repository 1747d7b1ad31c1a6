# Picture of the routed top level

set build_dir $::env(BUILD_DIR)
set views_dir [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/depth_partition/views"}]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $kit_dir/lef/$lef.lef
}
read_lef $views_dir/depth_partition.lef
read_def $build_dir/final.def

# Hide the supply mesh so that the signal routes show
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/kilim_dpu_routed.png
puts "image: wrote $build_dir/kilim_dpu_routed.png"
