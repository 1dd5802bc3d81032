# Clock tree figures of the core clock at each corner: insertion delay from the core_clk pad, skew over every
# sink (registers, clock gates left out, SRAM clock pins in), the SRAM clock pins' advance on the registers
# that read DOUT, clock slew and fanout. Sourced by the clock tree and routing stages.

proc clock_sinks {} {
    set block [ord::get_db_block]
    set registers {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend srams [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        } elseif {[string match sg13g2_*df* $name]} {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                lappend registers [get_pins [$inst getName]/CLK]
            }
        }
    }
    return [list $registers $srams]
}

# Latest rising arrival of the clock at a pin, in ns, at one corner.
proc clock_arrival {pin clock corner} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} {
            continue
        }
        if {$path_corner ne $corner || $path_clock ne $clock} {
            continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Registers whose D pin is driven straight from an SRAM output, by SRAM instance.
proc sram_capture_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set load_inst [$load getInst]
                if {[string match sg13g2_*df* [[$load_inst getMaster] getName]] && [$load_inst findITerm CLK] ne "NULL"} {
                    dict lappend found [$inst getName] [get_pins [$load_inst getName]/CLK]
                }
            }
        }
    }
    return $found
}

proc report_clock_tree {title {clock core_clk}} {
    sta::worst_slack_cmd max
    lassign [clock_sinks] registers srams
    set capture [sram_capture_registers]
    set results {}
    foreach corner {slow fast} {
        set register_times {}
        foreach pin $registers {
            set time [clock_arrival $pin $clock $corner]
            if {$time ne ""} {
                dict set register_times [get_full_name $pin] $time
            }
        }
        set sram_times {}
        foreach pin $srams {
            set time [clock_arrival $pin $clock $corner]
            if {$time ne ""} {
                dict set sram_times [get_full_name $pin] $time
            }
        }
        set all [concat [dict values $register_times] [dict values $sram_times]]
        if {[llength $all] == 0} {
            puts "CLOCK $title $corner: no propagated arrivals of $clock"
            continue
        }
        set latest [tcl::mathfunc::max {*}$all]
        set earliest [tcl::mathfunc::min {*}$all]
        set register_latest [tcl::mathfunc::max {*}[dict values $register_times]]
        set register_earliest [tcl::mathfunc::min {*}[dict values $register_times]]
        puts [format "CLOCK %s %s %s: %d registers %.3f to %.3f ns, %d SRAM pins, insertion %.3f ns, skew %.3f ns (registers alone %.3f)" \
            $title $corner $clock [dict size $register_times] $register_earliest $register_latest [dict size $sram_times] \
            $latest [expr {$latest - $earliest}] [expr {$register_latest - $register_earliest}]]

        # SRAM advance: the capture registers' mean arrival less the SRAM clock pin's
        set worst_advance -1e9
        dict for {macro pins} $capture {
            set times {}
            foreach pin $pins {
                set name [get_full_name $pin]
                if {[dict exists $register_times $name]} {
                    lappend times [dict get $register_times $name]
                }
            }
            if {[llength $times] == 0} {
                continue
            }
            set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
            foreach suffix {A_CLK B_CLK} {
                set pin [get_pins -quiet $macro/$suffix]
                if {$pin eq ""} {
                    continue
                }
                set name [get_full_name $pin]
                if {[dict exists $sram_times $name]} {
                    set advance [expr {$mean - [dict get $sram_times $name]}]
                    set worst_advance [expr {max($worst_advance, $advance)}]
                    puts [format "  SRAM %s %s at %.3f ns, its %d capture registers at %.3f ns mean, advance %.3f ns" \
                        $corner $name [dict get $sram_times $name] [llength $times] $mean $advance]
                }
            }
        }
        dict set results $corner [list $latest [expr {$latest - $earliest}] $worst_advance]
    }
    return $results
}

# Nets of the clock network, found from the clock pads through buffers, inverters, gates and muxes.
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {core_clk smp_clk tck} {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Liberty's fanout limit of 8 on every clock net.
proc report_clock_nets {} {
    set over_fanout 0
    set worst_fanout 0
    set nets [clock_network_nets]
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set worst_fanout [expr {max($worst_fanout, $loads)}]
        if {$loads > 8} {
            incr over_fanout
            if {$over_fanout <= 10} {
                puts "  clock net [$net getName] fanout $loads"
            }
        }
    }
    puts "CLOCK NETS [llength $nets], fanout over 8: $over_fanout (largest $worst_fanout)"
}

# Setup and hold WNS and TNS at each corner, in ns.
proc report_corner_slack {title} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line "TIMING $title $corner"
        foreach side {max min} check {setup hold} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            append line [format ", %s WNS %.3f TNS %.2f" $check $worst $total]
        }
        puts $line
    }
}

# The SDC holds test_mode by case analysis, which makes the scan enable a constant that repair would
# leave unbuffered; repair runs with it free.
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

# Hold is repaired in each mode apart. With test_mode free the clock muxes pass both clocks at once,
# and repair chased hold misses of over 2 ns at the sample inputs that no mode has, at the cost of
# setup. Shift is set up as its SDC does: the core_clk pad clocks every scanned flop and the scan
# enable (smp_frame) is high.
proc repair_hold_by_mode {margin percent} {
    hold_test_mode
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    if {[info exists ::test_mode_pin]} {
        unset_case_analysis $::test_mode_pin
        set_case_analysis 1 $::test_mode_pin
        set_case_analysis 1 [get_ports smp_frame]
        repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
        unset_case_analysis [get_ports smp_frame]
        unset_case_analysis $::test_mode_pin
        hold_test_mode
    }
}
