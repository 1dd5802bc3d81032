source flow/config.tcl
source flow/report.tcl
source flow/clock_report.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]

# Last hold repair of the routed chip, in shift mode at the fast corner alone. With both corners loaded,
# the sample clock mux's test input takes the slow corner's latency at the fast one too, which hides hold
# misses on the synchronizers that the sample domain feeds in shift and capture; sign-off times one
# corner at a time. Capture times the same paths, so shift covers both.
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

# FUNC HOLD AT FAST
# A session of its own times func at the fast corner alone (flow/eco_fast.tcl) on the routed database
# and lists the endpoints under the stage's hold margin; this session, in shift mode, pads them below.
file mkdir $stage_dir/logs
set fast_margin 0.05
set ::env(FAST_DB) $stage_dir/6_eco_timing.odb
set ::env(FAST_REPAIRS) $stage_dir/6_eco_hold_fast_func.tcl
set ::env(FAST_MARGIN) $fast_margin
exec openroad -no_splash -exit -threads $threads flow/eco_fast.tcl >& $stage_dir/logs/6_eco_hold_fast_func.log
source $::env(FAST_REPAIRS)
puts [format "HOLD ECO func at fast: worst hold %.3f ns, %d endpoints under %.3f ns" $fast_hold_wns \
    [llength $fast_ends] $fast_margin]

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
# The margin is twice the stage's first one, since routing takes part of a repaired path's margin
# before this stage's extraction, and sign-off's extraction more.
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 1
foreach net $held_nets {
    $net setDoNotTouch 0
}
# Func endpoints under the margin at fast get a delay cell (about 0.1 ns at fast) for each 0.1 ns short.
set func_delays 0
foreach item $fast_ends {
    lassign $item name slack
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        error "func hold at fast: endpoint $name ($slack ns) is not a cell pin"
    }
    set count [expr {int(ceil(($fast_margin - $slack) / 0.10))}]
    for {set added 0} {$added < $count} {incr added} {
        incr func_delays
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
            -buffer_name func_hold_eco_$func_delays -net_name func_hold_eco_net_$func_delays
    }
    puts [format "HOLD ECO func at fast: %s at %.3f ns, %d delay cells" $name $slack $count]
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

# SLOW CORNER LIMITS AND FAST CORNER HOLD
# This session sees neither the slow corner's slew, capacitance and fanout limits nor what the new
# routes and diodes do to them. A session
# with the slow corner alone judges each routed result in each mode and lists repairs, which are routed
# here: read back into a new session, the router's wires at the SRAM pins fail (DRT-1010). The same
# session sizes up drivers on paths that miss setup at sign-off's capacitance, and a miss left after
# three rounds stops the stage. Hold at the fast corner is judged the same way after each round's
# routing (flow/eco_fast.tcl, one mode a session), and endpoints under the margin are padded here.
file mkdir $stage_dir/logs
set ::env(SLOW_DB) $stage_dir/6_eco_hold_routed.odb
set slow_buffers 0
set routed_delays 0
set routed_fast_margin 0.05
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
for {set round 1} {1} {incr round} {
    write_db $::env(SLOW_DB)
    set over {}
    set repairs {}
    foreach mode {func shift capture} {
        set ::env(SIGNOFF_MODE) $mode
        set ::env(SLOW_REPAIRS) $stage_dir/6_eco_hold_slow_$mode.tcl
        exec openroad -no_splash -exit -threads $threads flow/eco_slow.tcl >& $stage_dir/logs/6_eco_hold_slow_${round}_$mode.log
        source $::env(SLOW_REPAIRS)
        puts [format "HOLD ECO slow check %d in %s: setup WNS %.3f ns, %d pins over a limit" $round $mode \
            $slow_setup_wns [llength $slow_violations]]
        foreach violation $slow_violations {
            puts "  [join $violation {  }]"
            lappend over $violation
        }
        if {$slow_setup_wns < 0} {
            lappend over [list setup $mode 0 $slow_setup_wns]
        }
        foreach repair $slow_repairs {
            if {![dict exists $repairs [lindex $repair 1]]} {
                dict set repairs [lindex $repair 1] $repair
            }
        }
    }
    unset ::env(SIGNOFF_MODE)
    # Hold at the fast corner alone, in each mode and for every clock, on the same routed result: the
    # repair above meets its margin before routing, and routing moves it (trial P11: +0.005 ns at the
    # sample port's shift input after the reroute). Each endpoint under the margin gets delay cells at
    # its pin, routed below, and the next round judges the result at both corners again.
    set short {}
    foreach mode {func shift capture} {
        set ::env(FAST_DB) $::env(SLOW_DB)
        set ::env(FAST_MODE) $mode
        set ::env(FAST_CLOCKS) all
        set ::env(FAST_MARGIN) $routed_fast_margin
        set ::env(FAST_REPAIRS) $stage_dir/6_eco_hold_routed_fast_$mode.tcl
        exec openroad -no_splash -exit -threads $threads flow/eco_fast.tcl >& $stage_dir/logs/6_eco_hold_fast_${round}_$mode.log
        source $::env(FAST_REPAIRS)
        puts [format "HOLD ECO fast check %d in %s: hold WNS %.3f ns, %d endpoints under %.3f ns" $round $mode \
            $fast_hold_wns [llength $fast_ends] $routed_fast_margin]
        foreach item $fast_ends {
            lassign $item name slack
            puts "  $mode  $name  $slack"
            if {![dict exists $short $name] || $slack < [dict get $short $name]} {
                dict set short $name $slack
            }
        }
    }
    foreach name {FAST_MODE FAST_CLOCKS} {
        unset ::env($name)
    }
    dict for {name slack} $short {
        lappend over [list hold $name $routed_fast_margin $slack]
        # A delay cell (sg13g2_dlygate4sd1_1) adds about 0.1 ns at the fast corner.
        dict set repairs $name [list delay $name [expr {int(ceil(($routed_fast_margin - $slack) / 0.10))}]]
    }
    if {[llength $over] == 0} {
        break
    }
    if {$round > 3 || [dict size $repairs] == 0} {
        error "[llength $over] misses at the slow or fast corner, the first [lindex $over 0]"
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    # The routing and diodes above leave the estimator's parasitics stale, and insert_buffer then stops
    # on EST-0104; the placement estimate clears them and is never read, since the reports extract.
    estimate_parasitics -placement
    global_route -start_incremental
    foreach repair [dict values $repairs] {
        lassign $repair kind name cell x y
        puts "HOLD ECO repair $kind $name $cell"
        if {$kind eq "resize"} {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
        } elseif {$kind eq "delay"} {
            # The delay cells go in by odb, each at the endpoint's pin for legalisation below: insert_buffer
            # stopped here on EST-0104 (inconsistent parasitics state) in trial P13, after the routing
            # and diodes, where the slow-corner resizes need no estimator.
            set pin [sta::find_pin $name]
            set iterm NULL
            if {$pin ne "NULL" && $pin ne ""} {
                set iterm [sta::sta_to_db_pin $pin]
            }
            if {$iterm eq "NULL" || $iterm eq ""} {
                error "hold at fast: endpoint $name is not a cell pin"
            }
            set net [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            for {set added 0} {$added < $cell} {incr added} {
                incr routed_delays
                set delay [odb::dbInst_create $block $delay_master routed_hold_eco_$routed_delays]
                set delay_net [odb::dbNet_create $block routed_hold_eco_net_$routed_delays]
                $delay_net setSigType SIGNAL
                $iterm disconnect
                [$delay findITerm A] connect $net
                [$delay findITerm X] connect $delay_net
                $iterm connect $delay_net
                $delay setLocation $x $y
                $delay setPlacementStatus PLACED
                set net $delay_net
            }
        } else {
            # By odb too: insert_buffer stopped on EST-0104 here in R33, after the resizes above. The
            # buffer takes every load of the net and goes in at the listed point for legalisation below.
            incr slow_buffers
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "slow limit: net $name not found"
            }
            if {[llength [$net getBTerms]] > 0} {
                error "slow limit: net $name reaches a port"
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] slow_limit_buffer_$slow_buffers]
            set buffer_net [odb::dbNet_create $block slow_limit_net_$slow_buffers]
            $buffer_net setSigType SIGNAL
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    $iterm disconnect
                    $iterm connect $buffer_net
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            set dbu [$block getDbUnitsPerMicron]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set slow_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set slow_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $slow_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "HOLD ECO slow round $round: [dict size $slow_nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/reports/6_eco_hold_drc.rpt -verbose 1
    for {set antenna_round 1} {$antenna_round <= 2} {incr antenna_round} {
        if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
            break
        }
        detailed_route -output_drc $stage_dir/reports/6_eco_hold_drc.rpt -verbose 1
    }
    dict for {name net} $slow_nets {
        if {[$net getWire] eq "NULL"} {
            error "net $name is left without wires"
        }
    }
}
file delete $::env(SLOW_DB)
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
