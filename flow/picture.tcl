source flow/load.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
load_stage $build_dir/$stage.odb
save_image -width 2000 $build_dir/$stage.png
save_image -width 800 $build_dir/${stage}_small.png
