source flow/load.tcl
load_stage $build_dir/4_place.odb
save_image -width 2000 $build_dir/4_place.png
save_image -width 640 $build_dir/4_place_small.png
