# Picture of the routed partition

set build_dir $::env(BUILD_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_256x32} {
    read_lef $kit_dir/lef/$lef.lef
}
read_def $build_dir/final.def

# Hide the supply straps so that the signal routes show
save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/depth_partition_routed.png
puts "image: wrote $build_dir/depth_partition_routed.png"
