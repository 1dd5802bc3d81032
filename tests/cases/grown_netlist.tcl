source flow/load.tcl
load_stage $build_dir/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add 3,300 um2 of unconnected buffers to the scan netlist, so that the nearest whole row takes the die
# over its goal.
set master [[ord::get_db] findMaster sg13g2_buf_16]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(3300.0 / $area))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master grown_netlist_$i
}
puts [format "added %d buffers, %.0f um2" $count [expr {$count * $area}]]
file mkdir $::env(GROWN_DIR)/build/dfe_chip
write_db $::env(GROWN_DIR)/build/dfe_chip/2_1_scan.odb
