source flow/load.tcl
load_stage $build_dir/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Shrink the die and the core by 60 um a side, to about 57% starting utilization: a core held inside a
# smaller outline than the 53% side needs.
set die [$block getDieArea]
set core [$block getCoreArea]
set shrink [expr {60 * $dbu}]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {double([$die xMax] - $shrink) / $dbu}] [expr {double([$die yMax] - $shrink) / $dbu}]] \
    -core_area [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double([$core xMax] - $shrink) / $dbu}] [expr {double([$core yMax] - $shrink) / $dbu}]]
puts "shrank die and core by 60 um"
write_db $build_dir/narrow_core.odb
