source flow/load.tcl
load_stage $build_dir/2_2_floorplan.odb
set block [ord::get_db_block]

# Take 6.1% of the cell and macro area out of the floorplan, so that starting utilization falls from
# about 57% to about 53.5% while the placed design keeps every cell: the placed design then exceeds the
# starting utilization by more than the 5% that repair and the tree may add.
set started 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
        set started [expr {$started + $area}]
    } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
        set started [expr {$started + $area}]
        lappend cells [list $inst $area]
    }
}
set removed 0.0
foreach item $cells {
    if {$removed >= 0.061 * $started} {
        break
    }
    lassign $item inst area
    odb::dbInst_destroy $inst
    set removed [expr {$removed + $area}]
}
puts [format "removed %.1f%% of the cell and macro area" [expr {100 * $removed / $started}]]
write_db $build_dir/few_cells.odb
