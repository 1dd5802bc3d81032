source flow/load.tcl
load_stage $build_dir/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grow the die and the core by 120 um a side, about 46% starting utilization and a die over its goal.
set die [$block getDieArea]
set core [$block getCoreArea]
set grow [expr {120 * $dbu}]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {double([$die xMax] + $grow) / $dbu}] [expr {double([$die yMax] + $grow) / $dbu}]] \
    -core_area [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double([$core xMax] + $grow) / $dbu}] [expr {double([$core yMax] + $grow) / $dbu}]]
puts "grew die and core by 120 um"
write_db $build_dir/wide_core.odb
