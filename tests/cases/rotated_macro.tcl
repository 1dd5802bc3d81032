source flow/load.tcl
load_stage $build_dir/4_1_global.odb
set block [ord::get_db_block]

# Turn the first SRAM half round in place, so its pins face the core edge.
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "rotated [$inst getName] to R180"
        break
    }
}
write_db $build_dir/rotated_macro.odb
