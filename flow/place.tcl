source flow/load.tcl
source flow/report.tcl
set step $::env(PLACE_STEP)
if {$step eq "global"} {
    load_stage $build_dir/3_pdn.odb
} else {
    load_stage $build_dir/4_1_global.odb
}
set block [ord::get_db_block]

# CONSTRAINTS
read_sdc $::env(SDC)
set_timing_derate -early [expr {1 - $ocv_derate}] -cell_delay
set_timing_derate -late [expr {1 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1 - $ocv_derate}] -net_delay
set_timing_derate -late [expr {1 + $ocv_derate}] -net_delay
source $platform_dir/setRC.tcl
foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
        set_dont_use $cells
    }
}
set_routing_layers -signal $min_route_layer-$max_route_layer

# Pads drive the ports, so the nets between pad and port are never buffered.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# The SDC holds test_mode by case analysis in every mode, which makes the scan enable a constant
# that repair leaves unbuffered; placement and repair run with it free, and the reports with it held.
proc free_test_mode {} {
    if {[info exists ::test_mode_pin]} {
        unset_case_analysis $::test_mode_pin
    }
}
proc hold_test_mode {} {
    if {[info exists ::test_mode_pin]} {
        set_case_analysis [expr {$::timing_mode eq "func" ? 0 : 1}] $::test_mode_pin
    }
}

if {$step eq "global"} {
    # CONSTRAINT COVERAGE
    # Scan data pins stay open until the chains are stitched after global placement, so they are
    # set aside here; CI fails on every other unconstrained endpoint.
    file mkdir $build_dir/reports
    set check_file $build_dir/reports/4_1_check_setup.rpt
    sta::redirect_file_begin $check_file
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    sta::redirect_file_end
    set unconstrained {}
    set forwarded {}
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set open_scan_pins 0
    set reading 0
    set channel [open $check_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {unconstrained endpoints} $line]} {
            set reading 1
        } elseif {[regexp {^\S} $line]} {
            set reading 0
        } elseif {$reading && [string trim $line] ne ""} {
            if {[string match */SCD [string trim $line]]} {
                incr open_scan_pins
            } elseif {[string trim $line] in $clock_sources} {
                # A forwarded clock's own output port carries the clock, not data.
                lappend forwarded [string trim $line]
            } else {
                lappend unconstrained [string trim $line]
            }
        }
    }
    close $channel
    puts "CONSTRAINTS unconstrained endpoints: [llength $unconstrained] (scan data pins left open for stitching: $open_scan_pins, forwarded clock ports: $forwarded)"
    set channel [open $build_dir/reports/4_1_unconstrained.txt w]
    foreach endpoint $unconstrained {
        puts $channel $endpoint
    }
    close $channel

    # WIDE DATA NETS
    # MBIST's write data is one register for the data pins of every SRAM port, 464 pins along the macro
    # edges all round the core. Timing-driven placement splits such a net into a chain over 30 buffers
    # deep, about 7 ns at the slow corner, so a net with more than 64 macro pins gets a tree of fanout 8
    # first, each buffer at the centre of its group. The macros are placed, so their pins give the groups.
    set wide_count 0
    set wide_held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads {}
        set macro_pins 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    incr macro_pins
                }
            }
        }
        if {$macro_pins <= 64} {
            continue
        }
        set wide_level 0
        while {[llength $loads] > 8} {
            set items {}
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    set box [[$iterm getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                lappend items [list $iterm $x $y]
            }
            # Leaf groups keep within 150 um of wire; the levels above group by count alone, so each
            # level has an eighth of the buffers of the one below.
            set span [expr {$wide_level == 0 ? 150 : 100000}]
            incr wide_level
            set next {}
            set dbu [$block getDbUnitsPerMicron]
            foreach group [split_groups $items 8 [expr {round($span * $dbu)}]] {
                set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
                set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $dbu}]
                set pins [lmap item $group {get_pins "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"}]
                incr wide_count
                set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
                    -location [list $x $y] -buffer_name wide_tree_$wide_count -net_name wide_tree_net_$wide_count]]
                lappend wide_held $buffer
                lappend next [$buffer findITerm A]
            }
            if {[llength $next] >= [llength $loads]} {
                error "the tree of [$net getName] does not narrow: [llength $next] buffers for [llength $loads] loads"
            }
            set loads $next
        }
        puts "WIDE NET [$net getName]: $macro_pins macro pins"
    }
    puts "WIDE TREE $wide_count buffers"
    # Timing-driven placement's own repair takes existing buffers out before it buffers afresh, and would
    # take the tree out and chain the net again. The tree's buffers are held through global
    # placement and released after it: their nets are held, since the placer's repair cannot buffer ahead of
    # a held buffer (RSZ-3006) but leaves a held net alone.
    set wide_nets {}
    foreach buffer $wide_held {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend wide_nets $net
            }
        }
    }

    # GLOBAL PLACEMENT
    free_test_mode
    global_placement -timing_driven -density $place_density
    hold_test_mode
    foreach net $wide_nets {
        $net setDoNotTouch 0
    }
    set wide_found 0
    foreach inst [$block getInsts] {
        if {[string match wide_tree_* [$inst getName]]} {
            incr wide_found
        }
    }
    puts "WIDE TREE $wide_found of $wide_count buffers after global placement"
    if {$wide_found != $wide_count} {
        error "global placement removed [expr {$wide_count - $wide_found}] of the wide nets' tree buffers"
    }
    estimate_parasitics -placement
    puts "TIMING after global placement (setup, slow corner binds)"
    report_worst_slack -max
    report_tns -max
    save_stage $build_dir/4_1_global.odb
} else {
    # SCAN CHAINS
    # Stitched by location once the flops have places, before repair buffers the chain wiring.
    source flow/scan_stitch.tcl
    stitch_scan_chains

    # REPAIR
    estimate_parasitics -placement
    free_test_mode
    repair_design
    hold_test_mode

    # Setup repair by sizing and buffering only; hold waits for the clock tree. Removing a repair buffer
    # disconnects its supply pins, which the pad script left dont_touch.
    set supply_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
            lappend supply_nets $net
            $net setDoNotTouch 0
        }
    }
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap
    foreach net $supply_nets {
        $net setDoNotTouch 1
    }

    # DETAILED PLACEMENT
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # REPORTS
    estimate_parasitics -placement
    file mkdir $build_dir/reports
    report_cells placed
    report_utilization placed
    puts "TIMING after detailed placement (setup, slow corner binds, ideal clocks)"
    report_worst_slack -max
    report_tns -max
    report_checks -path_delay max -scenes slow -group_path_count 100 -sort_by_slack -format end \
        > $build_dir/reports/4_place_setup_slow.rpt
    report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew} >> $build_dir/reports/4_place_setup_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
        > $build_dir/reports/4_place_drv_slow.rpt

    save_stage $build_dir/4_place.odb
}
