source flow/load.tcl
# TYPICAL CORNER
# A third scene with the typical views, defined ahead of the design so that parasitics reach it: the clock
# sizing judges clock-pin slew there (flow/clock_sizing.tcl), and the repairs of this stage see it too.
set typical_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend typical_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
lappend typical_libs $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
define_scene typ -mode default -liberty $typical_libs
foreach lib $typical_libs {
    read_liberty -corner typ $lib
}
source flow/report.tcl
source flow/clock_report.tcl
source flow/rebuffer_chains.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]
load_stage $stage_dir/6_eco.odb
set block [ord::get_db_block]

# CONSTRAINTS
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/rc.tcl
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
file mkdir $stage_dir/reports

# STARTING POINT
read_spef $stage_dir/6_eco_end.spef
report_corner_slack "second ECO start, extracted"
source flow/clock_sizing.tcl
report_corner_slack "after clock sizing"
report_clock_tree "after clock sizing"

# EARLIER CHAINS
# The route and first ECO stages' repairs leave rebuffer chains too. They come out here, before global
# routing, since the global router's net callback fails on a buffer removed after it.
set earlier_names {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        dict set earlier_names [$inst getName] 1
    }
}
set earlier_chains [rebuffer_chain_members $earlier_names]
puts "ECO earlier rebuffer chains: [llength $earlier_chains] buffers removed"
if {[llength $earlier_chains] > 0} {
    set released {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
            lappend released $net
            $net setDoNotTouch 0
        }
    }
    remove_buffers {*}$earlier_chains
    foreach net $released {
        $net setDoNotTouch 1
    }
}

# WIRES
# The first ECO judged its new cells without wires (EST-0027) and routed afterwards, so a buffer left at
# buf_1 drove 0.24 pF, and nets that cross a macro row took detours it had not seen. This round routes
# first and repairs on those global routes, with the Metal5 capacitance of the extraction.
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
remove_fillers
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_corner_slack "second ECO, global route"

# REPAIR
# The capacitance margin keeps an SRAM output (64 fF) to 42 fF on the global route: its routed load came
# out 1.5 times the estimate where the first buffer stood 300 um away.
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
puts "ECO nets into fixed cells held: [llength $held_nets]"
set_false_path -hold -to [get_ports {dec_data[*] dec_valid}]
hold_test_mode
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
repair_design -slew_margin 25 -cap_margin 35
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100
# The buffer chains come out (flow/rebuffer_chains.tcl); the design repair mends any wire that a chain
# had repeated, and a second pass sizes and swaps without buffering, so that it builds no chain again.
set chain_members [rebuffer_chain_members $before_repair]
puts "ECO rebuffer chains: [llength $chain_members] buffers removed"
if {[llength $chain_members] > 0} {
    # The parasitics follow placement while the chains come out, and the global route is then made
    # again: an update from the global routes during the removal finds a merged net in disconnected
    # pieces and stops (GRT-0267).
    estimate_parasitics -placement
    remove_buffers {*}$chain_members
    global_route -allow_congestion
    estimate_parasitics -global_routing
    report_corner_slack "second ECO, global route, chains removed"
    repair_design -slew_margin 25 -cap_margin 35
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100 -skip_buffering
}
repair_hold_by_mode 0.05 5

# Shift hold at the chain heads, as in the first ECO: delay cells ahead of a head's scan data pin that
# still misses, with the scan inputs timed against the core clock pad.
unset_case_analysis $::test_mode_pin
set_case_analysis 1 $::test_mode_pin
set_case_analysis 1 [get_ports smp_frame]
set scan_in_ports [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}]
set_input_delay -clock core_clk -min 0.0 -add_delay $scan_in_ports
set scan_in_ends {}
foreach path [find_timing_paths -from $scan_in_ports -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match */SCD $pin]} {
        lappend scan_in_ends $pin
    }
}
set scan_in_delays 0
foreach pin $scan_in_ends {
    for {set added 0} {$added < 12} {incr added} {
        set slack [get_property [lindex [find_timing_paths -from $scan_in_ports -to [get_pins $pin] -path_delay min] 0] slack]
        if {$slack >= 0.05} {
            break
        }
        incr scan_in_delays
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
            -buffer_name scan_in_delay_eco_$scan_in_delays -net_name scan_in_delay_eco_net_$scan_in_delays
    }
    puts [format "ECO scan input to %s: %d delay cells, hold slack %.3f ns" $pin $added $slack]
}
unset_case_analysis [get_ports smp_frame]
unset_case_analysis $::test_mode_pin
hold_test_mode
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# ROUTING
global_route -allow_congestion
estimate_parasitics -global_routing
report_corner_slack "second ECO after repair, global route"
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_route -output_drc $stage_dir/reports/6_eco_timing_drc.rpt -verbose 1
for {set round 1} {$round <= 2} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
        break
    }
    puts "ECO antenna round $round"
    detailed_route -output_drc $stage_dir/reports/6_eco_timing_drc.rpt -verbose 1
}
check_antennas -report_file $stage_dir/reports/6_eco_timing_antenna.rpt

# FILL AND SUPPLIES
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
save_stage $stage_dir/6_eco_timing.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_eco_timing.spef
read_spef $stage_dir/6_eco_timing.spef
report_corner_slack "after the second ECO, extracted"
report_clock_tree "after the second ECO"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $stage_dir/reports/6_eco_timing_setup.rpt
report_check_types -max_slew -max_capacitance -violators >> $stage_dir/reports/6_eco_timing_setup.rpt
