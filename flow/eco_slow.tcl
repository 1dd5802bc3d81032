source flow/config.tcl

# VIEWS
# The slow corner alone, in the mode that SIGNOFF_MODE names.
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners slow
foreach lib $libs(slow) {
    read_liberty -corner slow $lib
}
set_thread_count $threads
read_db $::env(SLOW_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file

# EXTRACTION
# Sign-off extracts its slow corner at 1.12 times the nominal capacitance.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
set spef [file rootname $::env(SLOW_REPAIRS)].spef
write_spef $spef
read_spef $spef

# Pins over a limit, each as {check pin limit value net}. Fanout is counted without antenna diodes, as
# sign-off counts it. The pad pins that face the board carry its 10 pF beyond the pads' own limits, and
# sign-off holds them to the pads' tables instead, so they are left out.
proc slow_violations {nets} {
    set block [ord::get_db_block]
    set found {}
    set scope {}
    if {[llength $nets] > 0} {
        set scope [list -net [get_nets $nets]]
    }
    foreach check {max_slew max_capacitance max_fanout} {
        sta::redirect_string_begin
        report_check_types -$check -violators -digits 4 -no_line_splits {*}$scope
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![string match *VIOLATED* $line]} {
                continue
            }
            lassign $line name limit value
            set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
                if {[[[$iterm getInst] getMaster] isPad] && [llength [$net getBTerms]] > 0} {
                    continue
                }
            } else {
                set net [[$block findBTerm $name] getNet]
            }
            if {$check eq "max_fanout"} {
                set loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                        incr loads
                    }
                }
                if {$loads <= $limit} {
                    continue
                }
                set value $loads
            }
            lappend found [list $check $name $limit $value [$net getName]]
        }
    }
    return $found
}

set violations [slow_violations {}]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "SLOW LIMITS setup WNS %.3f ns, %d pins over a limit" $setup_wns [llength $violations]]
foreach violation $violations {
    puts "  [join $violation {  }]"
}

# REPAIRS
# A driver is sized up within its family while the extracted net stays over, which the timer judges here
# on the routed wire. A driver that cannot be sized enough gets a buffer beside it, which the next check
# judges once routed. Fanout misses get no repair and stop the hold round.
set repairs {}
set done {}
foreach violation $violations {
    lassign $violation check pin limit value net_name
    if {$check eq "max_fanout" || [dict exists $done $net_name]} {
        continue
    }
    dict set done $net_name 1
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master isPad]} {
        continue
    }
    set sized 0
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> family drive]} {
        foreach size {2 4 8 16} {
            set larger [$db findMaster ${family}_$size]
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern ${family}_$size]} {
                    set barred 1
                }
            }
            if {$size <= $drive || $larger eq "NULL" || $barred} {
                continue
            }
            $inst swapMaster $larger
            if {[llength [slow_violations [list $net_name]]] == 0} {
                set sized 1
                break
            }
        }
        if {!$sized} {
            $inst swapMaster $master
        }
    }
    if {$sized} {
        lappend repairs [list resize [$inst getName] [[$inst getMaster] getName]]
    } else {
        set dbu [$block getDbUnitsPerMicron]
        lassign [$driver getAvgXY] found x y
        lappend repairs [list buffer $net_name sg13g2_buf_4 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "SLOW LIMITS repair [lindex $repairs end]"
}

# SETUP AT SIGN-OFF CAPACITANCE
# The ECO stages repair setup on nominal parasitics, and sign-off's slow corner has 12% more capacitance.
# Drivers on failing paths are sized up here, and the hold stage routes them.
if {$setup_wns < 0} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$inst isDoNotTouch] || [$master isBlock] || [$master isPad] || [$master isSequential]
                    || [lsearch -exact $candidates $inst] >= 0} {
                continue
            }
            lappend candidates $inst
        }
    }
    set resized 0
    foreach inst $candidates {
        set master [$inst getMaster]
        if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> family drive]
                || [lsearch -exact -index 1 $repairs [$inst getName]] >= 0} {
            continue
        }
        set best_cell $master
        set best_wns [sta::worst_slack_cmd max]
        set best_tns [sta::total_negative_slack_cmd max]
        foreach size {2 4 8 16} {
            set larger [$db findMaster ${family}_$size]
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern ${family}_$size]} {
                    set barred 1
                }
            }
            if {$size <= $drive || $larger eq "NULL" || $barred} {
                continue
            }
            $inst swapMaster $larger
            set wns [sta::worst_slack_cmd max]
            set tns [sta::total_negative_slack_cmd max]
            if {$wns >= $best_wns && $tns > $best_tns + 1e-12} {
                set best_cell $larger
                set best_wns $wns
                set best_tns $tns
            }
        }
        $inst swapMaster $best_cell
        if {$best_cell ne $master} {
            lappend repairs [list resize [$inst getName] [$best_cell getName]]
            incr resized
        }
    }
    set sized_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    puts [format "SLOW SETUP %d drivers sized up, setup WNS %.3f ns after sizing" $resized $sized_wns]

    # A driver that still has a slow edge on a failing path, mostly one with no larger size (a22oi, xnor2),
    # gets a buffer beside it that takes its wire. The new net has no extracted parasitics here, so the
    # next round judges the buffer on the routed result.
    set setup_buffer_slew 0.40
    set buffered 0
    if {$sized_wns < 0} {
        foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]
                        || [get_property $pin slew_max] < $setup_buffer_slew} {
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set net_name [[$iterm getNet] getName]
                if {[$inst isDoNotTouch] || [$master isBlock] || [$master isPad] || [$master isSequential]
                        || [lsearch -exact -index 1 $repairs $net_name] >= 0} {
                    continue
                }
                set dbu [$block getDbUnitsPerMicron]
                lassign [$iterm getAvgXY] found x y
                lappend repairs [list buffer $net_name sg13g2_buf_4 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                incr buffered
                puts [format "SLOW SETUP buffer after %s (%s, %.3f ns edge)" [get_full_name $pin] [$master getName] \
                    [get_property $pin slew_max]]
            }
        }
    }
    puts "SLOW SETUP $buffered buffers listed"
}

set out [open $::env(SLOW_REPAIRS) w]
puts $out [list set slow_violations $violations]
puts $out [list set slow_repairs $repairs]
puts $out [list set slow_setup_wns $setup_wns]
close $out
