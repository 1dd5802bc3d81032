source flow/config.tcl
source flow/report.tcl
source flow/clock_report.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]

# Last hold repair of the routed chip, in shift mode at the fast corner alone. With both corners loaded,
# the sample clock mux's test input took the slow corner's latency at the fast one too, and the flow read
# +0.010 ns where signoff, one corner at a time, read -0.085 ns on the synchronisers that the sample
# domain feeds in shift and capture. Capture times the same paths, so shift covers both.
# VIEWS
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners fast
foreach lib $libs(fast) {
    read_liberty -corner fast $lib
}
set_thread_count $threads
read_db $stage_dir/6_eco_timing.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::SIGNOFF_MODE shift
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file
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

# EXTRACTION
# Sign-off extracts its fast corner at 0.88 times the nominal capacitance.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $stage_dir/6_eco_hold_start.spef
read_spef $stage_dir/6_eco_hold_start.spef
set start_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "HOLD ECO start, shift at fast: worst hold %.3f ns" $start_hold]
report_checks -path_delay min -group_path_count 10 -format end > $stage_dir/reports/6_eco_hold_before.rpt

# REPAIR
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# Nets into the fixed delay cells are held: the resizer cannot buffer ahead of a dont_touch load.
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
remove_fillers
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
foreach net $held_nets {
    $net setDoNotTouch 0
}
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
puts "HOLD ECO [dict size $changed_nets] nets touched"
if {[dict size $changed_nets] == 0} {
    puts "HOLD ECO nothing to repair"
}

# PLACEMENT
# Only the new cells move: every other cell is locked through legalisation.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Incremental routing failed here: the detailed router read the wires at SRAM and pad pins back as
# non-orthogonal (DRT-1010), and with those nets' wires destroyed its first pass left 385,167
# violations. So the chip is routed again as in the second ECO stage.
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -allow_congestion
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_route -output_drc $stage_dir/reports/6_eco_hold_drc.rpt -verbose 1
for {set round 1} {$round <= 2} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
        break
    }
    puts "HOLD ECO antenna round $round"
    detailed_route -output_drc $stage_dir/reports/6_eco_hold_drc.rpt -verbose 1
}
check_antennas -report_file $stage_dir/reports/6_eco_hold_antenna.rpt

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
puts "HOLD ECO supply pins on no net: $open_supply"
foreach net $supply_nets {
    $net setDoNotTouch 1
}
if {$open_supply > 0} {
    error "$open_supply supply pins are on no net"
}
write_db $stage_dir/6_eco_hold.odb.tmp
file rename -force $stage_dir/6_eco_hold.odb.tmp $stage_dir/6_eco_hold.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $stage_dir/6_eco_hold_end.spef
read_spef $stage_dir/6_eco_hold_end.spef
puts [format "HOLD ECO end, shift at fast: worst hold %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay min -group_path_count 10 -format end > $stage_dir/reports/6_eco_hold_after.rpt
