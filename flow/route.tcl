source flow/load.tcl
source flow/report.tcl
source flow/clock_report.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]
load_stage $stage_dir/5_cts.odb
set block [ord::get_db_block]

# CONSTRAINTS
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
        set_dont_use $cells
    }
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
file mkdir $stage_dir/reports

# Global routing, repair on its parasitics, antennas and fill; detailed routing is flow/detail_route.tcl.
# GLOBAL ROUTING
# Metal4 carries the north-south traffic through the centre gap. At the config's 0.15 the gap's mouths
# kept 7 overflowing gcells after 10 congestion rounds; at 0.10 they kept none.
set metal4_route_adjustment 0.10
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal4 $metal4_route_adjustment

# The centre gap holds no cells, so its Metal2 is not needed for pin access. Every north-south net
# between the die's halves passes it, and the gcell rows that straddle its ends overflowed on Metal2
# and Metal4, so the relief reaches one gcell row (7.2 um) beyond them.
set dbu [$block getDbUnitsPerMicron]
set gap_mouth 7.2
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - $gap_mouth}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu + $gap_mouth}]]
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.15
}
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $stage_dir/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "after global route"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/reports/6_1_setup_before_repair.rpt
report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -format end \
    >> $stage_dir/reports/6_1_setup_before_repair.rpt

# REPAIR
# Long nets seen only now can miss setup or hold. The incremental router stopped on congestion
# (GRT-0232) during repair, so the repaired design is routed again from scratch.
# dec_clk mixes the corners' latencies in one session; see the clock tree stage.
# The pad script leaves the supply nets dont_touch, which stops repair from removing a buffer.
set_false_path -hold -to [get_ports {dec_data[*] dec_valid}]
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
# Nets into the fixed delay cells are held: the resizer cannot buffer ahead of a dont_touch load
# (RSZ-3006 on dec_valid_tx).
set held_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isDoNotTouch] || [$master isBlock] || [$master isPad]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}
puts "nets into fixed cells held: [llength $held_nets]"
hold_test_mode
# Slew and capacitance on the global routes first. The margins keep the SRAM pins, whose slew limit
# at typical (0.476 ns) is below the slow one (0.595 ns), inside both; the flow loads slow and fast.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -repair_tns 10 -max_passes 60
repair_hold_by_mode 0.05 10
foreach net $supply_nets {
    $net setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $stage_dir/reports/6_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack "after global route repair"

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# FILL
# Plain fill only, placed ahead of detailed routing: decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
save_stage $stage_dir/6_1_global.odb
save_image -width 2000 $stage_dir/6_1_global.png
report_clock_tree "after global route"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/reports/6_1_setup_slow.rpt
