source flow/load.tcl
source flow/report.tcl
load_stage $build_dir/4_1_global.odb
set block [ord::get_db_block]

# Add unconnected buffers to the placed design until its cells and macros fill 60% of the core, 2% over
# the 58% that repair and the tree may reach from the 53% target. The floorplan stage is left as built.
set master [[ord::get_db] findMaster sg13g2_buf_16]
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
dict for {kind entry} [cell_summary] {
    if {$kind ni {pad filler}} {
        set used [expr {$used + [lindex $entry 1]}]
    }
}
set core_um2 [core_area_um2]
set count [expr {int(ceil((0.60 * $core_um2 - $used) * $dbu * $dbu / $area))}]
set core [$block getCoreArea]
for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master grown_design_$i]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts [format "added %d buffers, %.0f um2, to %.0f um2 of cells and macros in %.0f um2 of core" \
    $count [expr {$count * $area / $dbu / $dbu}] $used $core_um2]
write_db $build_dir/grown_design.odb
