source flow/load.tcl
source flow/report.tcl
source flow/clock_report.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]

# The tree is saved on its own, so that repair can restart from it (CTS_STEP=repair).
set cts_step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "all"}]
if {$cts_step eq "repair"} {
    load_stage $stage_dir/5_1_tree.odb
} else {
    load_stage $stage_dir/4_place.odb
}
set block [ord::get_db_block]

# CONSTRAINTS
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 0
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
        set_dont_use $cells
    }
}
set_routing_layers -signal $min_route_layer-$max_route_layer

if {$cts_step ne "repair"} {
    # ROOT CLOCK GATES
    # The gates of the lanes, the delay line and fbf sit on the core clock trunk, with the leaf gates
    # from synthesis below them.
    set root_gates [get_cells -quiet -hierarchical *u_cg_*.u_cell]
    set root_gate_count 0
    foreach gate $root_gates {
        if {[get_property [get_lib_cells -of_objects $gate] name] eq $clock_gate_cell} {
            incr root_gate_count
        }
    }
    puts "ROOT GATES $root_gate_count of $clock_gate_cell"
    if {$root_gate_count == 0} {
        error "no root clock gates found"
    }

    # CLOCK TREE
    # Cloning the inverters of the falling-edge sample clock reconnects their supply pins, which the pad
    # script left dont_touch.
    set supply_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
            lappend supply_nets $net
            $net setDoNotTouch 0
        }
    }
    repair_clock_inverters
    foreach net $supply_nets {
        $net setDoNotTouch 1
    }

    # The stock tree builder gives every gated level its own binary H-tree, seven or eight buffers deep
    # under a leaf gate, and balances none of the levels against the others: 4.7 ns of insertion and
    # 2.9 ns of skew on this design. Each clock net here gets a tree of fanout 8 instead, three levels
    # for the largest leaf gate, and the branches are then balanced by delay cells at their roots.
    set tree_count 0

    proc pin_of {iterm} {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    proc pin_xy {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        list $x $y
    }

    # One level of buffers over the loads, each at its group's centre; returns the buffers' input iterms.
    proc buffer_level {net loads cell span} {
        global tree_count
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set items [lmap iterm $loads {concat $iterm [pin_xy $iterm]}]
        set inputs {}
        foreach group [split_groups $items 8 [expr {round($span * $dbu)}]] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $dbu}]
            set pins [lmap item $group {pin_of [lindex $item 0]}]
            incr tree_count
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name clock_tree_$tree_count -net_name clock_tree_net_$tree_count]]
            lappend inputs [$buffer findITerm A]
        }
        return $inputs
    }

    # Registers, SRAM pins and other tree cells get separate branches, so each branch can be delayed alone.
    # A clock gate drives one strong buffer beside it, because its own output is too weak for a branch.
    proc build_net_tree {net} {
        global tree_count
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [pin_of $load]
                    }
                }
                lassign [pin_xy $iterm] x y
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                incr tree_count
                set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clock_tree_$tree_count -net_name clock_tree_net_$tree_count]]
                set net [[$buffer findITerm X] getNet]
            }
        }
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                dict lappend groups macro $iterm
            } elseif {[string match sg13g2_*df* [$master getName]]} {
                dict lappend groups register $iterm
            } else {
                dict lappend groups cell $iterm
            }
        }
        # The kinds share the driver's eight loads, and the kind with the most loads gets the next level,
        # which saves the single root buffer per kind on most branches. On a net with more than one kind the
        # registers stay behind buffers of their own and the SRAM pins behind one root, so that each kind
        # can be delayed alone.
        set mixed [expr {[dict size $groups] > 1}]
        set levels [dict map {kind loads} $groups {expr 0}]
        while 1 {
            set total 0
            set widest ""
            set widest_count 0
            dict for {kind loads} $groups {
                set count [llength $loads]
                incr total $count
                if {$count > 1 && ($kind eq "macro" || ($mixed && $kind eq "register" && [dict get $levels $kind] == 0))} {
                    set count 1000000
                }
                if {$count > 1 && $count > $widest_count} {
                    set widest $kind
                    set widest_count $count
                }
            }
            if {$widest eq "" || ($total <= 8 && $widest_count < 1000000)} {
                break
            }
            if {[dict get $levels $widest] == 0} {
                set loads [buffer_level $net [dict get $groups $widest] sg13g2_buf_8 120]
            } else {
                set loads [buffer_level $net [dict get $groups $widest] sg13g2_buf_16 100000]
            }
            dict set groups $widest $loads
            dict incr levels $widest
        }
    }

    # TEST CLOCK INPUT
    # The test input of the sample clock mux is taken off the core tree until the tree is balanced, so
    # that no delay cell of the core domain lands on it.
    set test_clock_pin NULL
    foreach inst [$block getInsts] {
        if {[string match *u_smp_clk_mux* [$inst getName]] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            set test_clock_pin [$inst findITerm A1]
        }
    }
    if {$test_clock_pin eq "NULL"} {
        error "no sample clock mux found"
    }
    $test_clock_pin disconnect

    # LEAF GATE CLONES
    # A leaf gate from synthesis serves one enable, however far apart its registers lie (the MBIST gate
    # spans the die). Such a gate is cloned for each cluster of its registers and each copy is placed among
    # them, so the long wires stay on the ungated tree, where they are balanced. A cluster holds at most
    # 64 registers within leaf_span, since longer gated wires set the insertion delay. The copies' enable
    # and test enable pins get their own buf_8 tree, to keep the enable nets within the fanout limit.
    set clone_count 0
    set leaf_span 250
    set cloned_gates {}
    set dbu [$block getDbUnitsPerMicron]
    foreach net $supply_nets {
        $net setDoNotTouch 0
    }
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match sg13g2_*gcp* [$master getName]] || [string match *u_cg_* [$gate getName]]} {
            continue
        }
        set output [$gate findITerm GCLK]
        set gated_net [$output getNet]
        if {$gated_net eq "NULL"} {
            continue
        }
        set items {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend items [concat $iterm [pin_xy $iterm]]
            }
        }
        if {[llength $items] < 2} {
            continue
        }
        set groups [split_groups $items 64 [expr {round($leaf_span * $dbu)}]]
        if {[llength $groups] < 2} {
            continue
        }
        set copies [list $gate]
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            if {$index == 0} {
                $gate setLocation $x $y
            } else {
                incr clone_count
                set copy [odb::dbInst_create $block $master clock_gate_copy_$clone_count]
                foreach iterm [$gate getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
                        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set copy_net [odb::dbNet_create $block clock_gate_copy_net_$clone_count]
                [$copy findITerm GCLK] connect $copy_net
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                lappend copies $copy
            }
            incr index
        }
        lappend cloned_gates $copies
    }
    foreach net $supply_nets {
        $net setDoNotTouch 1
    }

    set enable_count 0
    foreach copies $cloned_gates {
        set gate [lindex $copies 0]
        foreach pin_name {GATE SCE} {
            if {[$gate findITerm $pin_name] eq "NULL" || [[$gate findITerm $pin_name] getNet] eq "NULL"} {
                continue
            }
            set loads [lmap copy $copies {$copy findITerm $pin_name}]
            while 1 {
                set next {}
                foreach group [split_groups [lmap iterm $loads {concat $iterm [pin_xy $iterm]}] 8 1000000000] {
                    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
                    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $dbu}]
                    incr enable_count
                    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
                        -load_pins [lmap item $group {pin_of [lindex $item 0]}] -location [list $x $y] \
                        -buffer_name clock_enable_$enable_count -net_name clock_enable_net_$enable_count]]
                    lappend next [$buffer findITerm A]
                }
                set loads $next
                if {[llength $loads] == 1} {
                    break
                }
            }
        }
    }
    puts "LEAF GATE COPIES $clone_count"

    # ROOT GATE PLACEMENT
    # Placement leaves the root gates by their enable logic near the centre gap, while their sinks lie
    # up to 800 um away, so the core clock went out to the centre, back to a gate and out again. Each root
    # gate is moved to the centre of its loads. The enable wires get longer, and repair sees them.
    foreach gate [$block getInsts] {
        if {![string match *u_cg_*.u_cell [$gate getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [pin_xy $iterm] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $gate setLocation $x $y
        puts [format "ROOT GATE %s at %.0f %.0f um over %d loads" [$gate getName] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [llength $xs]]
    }

    # Every core, sample and TAP clock net below the pads, widest first so that new nets are not revisited.
    set tree_nets [clock_network_nets]
    foreach net $tree_nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        build_net_tree $net
    }
    puts "CLOCK TREE $tree_count buffers"

    # TREE BUFFER PLACEMENT
    # A buffer at the centre of loads spread over the core sends part of its paths back towards the
    # driver. Top down, every tree buffer above the register level is moved to the point of its loads'
    # box nearest its driver, so that paths from the pad run one way in x and y. Buffers beside the
    # gates stay where they are.
    foreach net [clock_network_nets] {
        set driver NULL
        set xs {}
        set ys {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
                    set leaf 1
                }
                lassign [pin_xy $iterm] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq "NULL" || $leaf || [llength $xs] == 0} {
            continue
        }
        set inst [$driver getInst]
        if {![string match clock_tree_* [$inst getName]]} {
            continue
        }
        set above NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set above [$iterm getInst]
            }
        }
        if {$above eq "NULL" || [string match sg13g2_*gcp* [[$above getMaster] getName]]} {
            continue
        }
        lassign [$above getLocation] x y
        set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
        set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
        $inst setLocation $x $y
    }

    # BRANCH BALANCING
    # Early branches get delay cells at their roots, top down, until every sink of a clock lies within a
    # threshold of its latest at the slow corner. SRAM clock pins aim sram_advance ahead.
    set sram_advance 0.15
    # Upper delays as measured in place at the slow corner, so that a chain falls short rather than overshoot.
    set delay_cells {{sg13g2_dlygate4sd3_1 0.70} {sg13g2_dlygate4sd1_1 0.33} {sg13g2_buf_2 0.17}}
    set delay_count 0

    # Output net of a clock tree cell; NULL for any other cell.
    proc output_net {inst} {
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} [[$inst getMaster] getName]]} {
            return NULL
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # Latest arrival of a clock at a pin at the slow corner, less the time of the edge that launched it, in
    # ns. A sink behind an inverter of the sample clock is reached from its falling edge.
    proc clock_latency {pin clock {transition rise}} {
        set latest ""
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) (\^|v) \(clock prop} [$path tag] -> corner name edge]} {
                continue
            }
            if {$corner ne "slow" || $name ne $clock} {
                continue
            }
            set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "v" ? 1 : 0}]]
            set time [expr {([$path arrival] - $edge_time) * 1e9}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
        return $latest
    }

    # Latest arrival below a net at the slow corner, SRAM pins counted sram_advance late; empty if none.
    proc subtree_latest {net} {
        global latest_memo sram_advance balance_clock
        set name [$net getName]
        if {[info exists latest_memo($name)]} {
            return $latest_memo($name)
        }
        set latest ""
        set latest_memo($name) ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set time ""
            if {[$master isBlock]} {
                set time [clock_latency [pin_of $iterm] $balance_clock]
                if {$time ne ""} {
                    set time [expr {$time + $sram_advance}]
                }
            } elseif {[string match sg13g2_*df* [$master getName]]} {
                set time [clock_latency [pin_of $iterm] $balance_clock]
            } else {
                set below [output_net $inst]
                if {$below ne "NULL"} {
                    set time [subtree_latest $below]
                }
            }
            if {$time ne "" && ($latest eq "" || $time > $latest)} {
                set latest $time
            }
        }
        set latest_memo($name) $latest
        return $latest
    }

    proc insert_delay {iterm need} {
        global delay_cells delay_count
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        lassign [pin_xy $iterm] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set added 0.0
        foreach entry $delay_cells {
            lassign $entry cell delay
            while {$added + $delay <= $need} {
                incr delay_count
                insert_buffer -buffer_cell $cell -load_pins [pin_of $iterm] -location $location \
                    -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
                set added [expr {$added + $delay}]
            }
        }
        return $added
    }

    proc balance_net {net added target threshold} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
                continue
            }
            set below [output_net $inst]
            if {$below eq "NULL"} {
                continue
            }
            set latest [subtree_latest $below]
            if {$latest eq ""} {
                continue
            }
            set need [expr {$target - $latest - $added}]
            set delay 0.0
            if {$need > $threshold} {
                set delay [insert_delay $iterm $need]
            }
            balance_net $below [expr {$added + $delay}] $target $threshold
        }
    }

    # Net behind the pad of a clock port.
    proc pad_output_net {port} {
        set block [ord::get_db_block]
        set port_net [[$block findBTerm $port] getNet]
        foreach iterm [$port_net getITerms] {
            if {[string match *IOPad* [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $port_net} {
                        return [$output getNet]
                    }
                }
            }
        }
        return NULL
    }

    proc balance_clock_tree {clock port threshold} {
        global latest_memo balance_clock
        array unset latest_memo
        set balance_clock $clock
        sta::worst_slack_cmd max
        set trunk [pad_output_net $port]
        set target [subtree_latest $trunk]
        puts [format "BALANCE %s target %.3f ns at the slow corner" $clock $target]
        balance_net $trunk 0.0 $target $threshold
    }

    # Long wires of the trunk and the gated branches get repeaters.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 400

    # Wire repeaters come as buf_8, and the latest sinks lie behind five or six of them. As buf_16 they
    # take about 0.18 ns off those sinks.
    set repeater_count 0
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "sg13g2_buf_8" \
                    && [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
                replace_cell [get_cells [$inst getName]] sg13g2_buf_16
                incr repeater_count
            }
        }
    }
    puts "CLOCK REPEATERS $repeater_count resized"
    estimate_parasitics -placement
    report_clock_tree "after tree"
    detailed_placement
    estimate_parasitics -placement

    foreach threshold {0.12 0.08} {
        foreach {clock port} {core_clk core_clk smp_clk smp_clk tck tck} {
            balance_clock_tree $clock $port $threshold
        }
        detailed_placement
        estimate_parasitics -placement
        puts "BALANCE $delay_count delay cells"
        report_clock_tree "after balancing"
    }

    # TEST CLOCK BRANCH
    # In shift and capture the core_clk pad clocks the sample domain through the mux's test input. That
    # input gets its own repeaters from the pad and a delay that centres the sample domain's sinks on the
    # core domain's. Only test mode sees this delay, so its chain is rounded to the nearest step.
    # The branch starts after the first trunk buffer where that has room, because the pad's input cell
    # slows under any added load, and every core sink would then come late after balancing.
    set pad_net [pad_output_net core_clk]
    set tap_net $pad_net
    set pad_loads {}
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pad_loads $iterm
        }
    }
    if {[llength $pad_loads] == 1} {
        set below [output_net [[lindex $pad_loads 0] getInst]]
        if {$below ne "NULL" && [llength [$below getITerms]] <= 8} {
            set tap_net $below
        }
    }
    $test_clock_pin connect $tap_net
    estimate_parasitics -placement
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [pin_xy $iterm] start_x start_y
        }
    }
    lassign [pin_xy $test_clock_pin] end_x end_y
    set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
    set repeaters [expr {max(1, int(ceil($length / 350.0)))}]
    for {set i 0} {$i < $repeaters} {incr i} {
        set fraction [expr {double($i) / $repeaters}]
        set x [expr {($start_x + ($end_x - $start_x) * $fraction) / double($dbu)}]
        set y [expr {($start_y + ($end_y - $start_y) * $fraction) / double($dbu)}]
        incr tree_count
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [pin_of $test_clock_pin] -location [list $x $y] \
            -buffer_name clock_tree_$tree_count -net_name clock_tree_net_$tree_count
    }
    detailed_placement
    estimate_parasitics -placement

    set sample_input [pin_of [[$test_clock_pin getInst] findITerm A0]]
    lassign [clock_sinks] registers srams
    set half_step [expr {[lindex $delay_cells end 1] / 2}]
    foreach pass {1 2} {
        sta::worst_slack_cmd max
        set core_times {}
        set sample_times {}
        set sample_start [clock_latency $sample_input smp_clk]
        foreach pin [concat $registers $srams] {
            set time [clock_latency $pin core_clk]
            if {$time ne ""} {
                lappend core_times $time
            }
            set time [clock_latency $pin smp_clk]
            if {$time ne ""} {
                lappend sample_times [expr {$time - $sample_start}]
            }
        }
        set core_middle [expr {([tcl::mathfunc::min {*}$core_times] + [tcl::mathfunc::max {*}$core_times]) / 2}]
        set sample_middle [expr {([tcl::mathfunc::min {*}$sample_times] + [tcl::mathfunc::max {*}$sample_times]) / 2}]
        set arrival [clock_latency [pin_of $test_clock_pin] core_clk]
        set need [expr {$core_middle - $sample_middle - $arrival}]
        puts [format "TEST CLOCK pass %d: core middle %.3f ns, sample middle %.3f ns below the mux, test input at %.3f ns, need %.3f ns" \
            $pass $core_middle $sample_middle $arrival $need]
        if {$need > $half_step} {
            insert_delay $test_clock_pin [expr {$need + $half_step}]
            detailed_placement
            estimate_parasitics -placement
        }
    }

    report_clock_nets
    save_stage $stage_dir/5_1_tree.odb
}

# REPAIR
# Port budgets count from the built tree, so the constraints are read again before repair.
# The SDC finds the test_mode register by tracing back from the clock mux, which a constant stops.
set ::clock_tree_built 1
free_test_mode
read_sdc $sdc_file
estimate_parasitics -placement
hold_test_mode
report_corner_slack "before repair"

# With both corners in one session, dec_clk takes the slow latency against fast data, so its outputs
# show a hold miss of over 3 ns that a one-corner analysis does not have. Their hold comes from the
# fixed delay cells, and is judged with one corner loaded after routing.
set_false_path -hold -to [get_ports {dec_data[*] dec_valid}]
hold_test_mode

# Setup repair is bounded in passes: the slowest paths miss by about 1 ns before the tree, which
# only the logic can recover, and an open-ended repair ran for over ten minutes without gain.
# The pad script leaves the supply nets dont_touch, which stops repair from removing a buffer, so
# they are released here and every supply pin is connected again after.
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}
repair_timing -setup -setup_margin 0.0 -repair_tns 5 -max_passes 20
repair_hold_by_mode 0.05 20
detailed_placement
global_connect
foreach net $supply_nets {
    $net setDoNotTouch 1
}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cells "after clock tree"
report_utilization "after clock tree"
report_clock_tree "after repair"
report_clock_nets
report_corner_slack "after clock tree"
file mkdir $stage_dir/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/reports/5_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/reports/5_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
    > $stage_dir/reports/5_cts_drv_slow.rpt
save_stage $stage_dir/5_cts.odb
