source flow/load.tcl
source flow/report.tcl
source flow/clock_report.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]
load_stage $stage_dir/6_route.odb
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
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# as in the route stage
set_global_routing_layer_adjustment Metal4 0.10

# STARTING POINT
# The timer sees the extraction only through a SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_eco_start.spef
read_spef $stage_dir/6_eco_start.spef
report_corner_slack "routed, extracted"

proc inst_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

# REPAIR
# Setup and hold on extracted parasitics, then the antenna rules, which the router's own pass left
# broken on a few long nets. The pad script leaves the supply nets dont_touch, which stops repair
# from removing a buffer.
remove_fillers
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
set places_before [inst_places]

# SRAM tie pins
# A tie cell shared by eight SRAM pins along the macro edge drives up to 150 um of wire, which broke
# the pins' slew limit (1.06 ns against 0.48 ns at typical); each pin gets a tie cell of its own.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set split_ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set port [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        incr split_ties
        set tie [odb::dbInst_create $block [$db findMaster $master] "sram_tie_$split_ties"]
        set tie_net [odb::dbNet_create $block "sram_tie_net_$split_ties"]
        lassign [$iterm getAvgXY] found x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm $port] connect $tie_net
    }
}
set idle_ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr idle_ties
            break
        }
    }
}
global_connect
puts "ECO $split_ties SRAM tie pins given their own tie cells, $idle_ties tie cells left without load removed"

# Slew, capacitance, setup and hold. Shift hold is repaired with the scan inputs timed against the
# core clock pad, which clocks the chains in shift: the tester's minimum delay of 0 ns meets a clock
# that arrives 3.4 ns late.
set_false_path -hold -to [get_ports {dec_data[*] dec_valid}]
hold_test_mode
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
repair_hold_by_mode 0.05 5
unset_case_analysis $::test_mode_pin
set_case_analysis 1 $::test_mode_pin
set_case_analysis 1 [get_ports smp_frame]
set scan_in_ports [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}]
set_input_delay -clock core_clk -min 0.0 -add_delay $scan_in_ports
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# repair_timing leaves the scan inputs' hold misses of about 2.8 ns (RSZ-0064), so delay cells are
# strung ahead of each chain head's scan data pin that still misses, one at a time, until it holds at
# every corner. The functional sample inputs are left alone.
set scan_in_delays 0
set scan_in_ends {}
foreach path [find_timing_paths -from $scan_in_ports -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match */SCD $pin]} {
        lappend scan_in_ends $pin
    }
}
foreach pin $scan_in_ends {
    for {set added 0} {$added < 12} {incr added} {
        set slack [get_property [lindex [find_timing_paths -from $scan_in_ports -to [get_pins $pin] -path_delay min] 0] slack]
        if {$slack >= 0.05} {
            break
        }
        incr scan_in_delays
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
            -buffer_name scan_in_delay_$scan_in_delays -net_name scan_in_delay_net_$scan_in_delays
    }
    puts [format "ECO scan input to %s: %d delay cells, hold slack %.3f ns" $pin $added $slack]
}
unset_case_analysis [get_ports smp_frame]
unset_case_analysis $::test_mode_pin
hold_test_mode
detailed_placement
check_placement -verbose

# WIRES
# Kept wires stopped the router twice: it cannot read back its own off-grid access to the SRAM pins
# (DRT-1010), and cells moved beside kept wires lost their pin access (DRT-1231). Every signal and
# clock wire is therefore routed again; the placement is kept.
set moved 0
dict for {name place} [inst_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        incr moved
    }
}
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO $moved cells new or moved, $touched nets routed again"

# ROUTING
# The antenna rules are repaired on the detailed wires, a round at a time, and the fill cells go in
# last so that the diodes find room.
global_route -allow_congestion

# Slew and capacitance once more, on the new global routes. The placement estimate above sees a straight
# wire, and the router detoured some long nets: one o21ai_1 at a lane sample register drove 1,030 um of
# a 450 um span, 0.24 pF, a slew of 4.0 ns at slow after extraction against 1.2 ns estimated (run R10E).
# The margins keep the SRAM pins, whose slew limit at typical (0.476 ns) is below the slow one (0.595 ns),
# inside both, since the flow loads the slow and fast views alone.
# The incremental router stopped on congestion before (GRT-0232), so the design is routed globally again.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -allow_congestion
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_route -output_drc $stage_dir/reports/6_eco_drc.rpt -verbose 1
for {set round 1} {$round <= 2} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
        break
    }
    puts "ECO antenna round $round"
    detailed_route -output_drc $stage_dir/reports/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $stage_dir/reports/6_eco_antenna.rpt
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

# Every supply pin on its net: global_connect skips nets that are dont_touch, so the supply nets
# stay released until here.
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts "ECO supply pins on no net: $open_supply"
foreach net $supply_nets {
    $net setDoNotTouch 1
}
if {$open_supply > 0} {
    error "$open_supply supply pins are on no net"
}
save_stage $stage_dir/6_eco.odb
save_image -width 2000 $stage_dir/6_eco.png

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_eco_end.spef
read_spef $stage_dir/6_eco_end.spef
report_corner_slack "after the ECO, extracted"
