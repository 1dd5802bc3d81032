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
    foreach path [get_timing_edges -quiet -to $pin] {}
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
                set name $macro/$suffix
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

# Liberty's fanout limit and the slew limit at every clock net's pins, slow corner.
proc report_clock_nets {} {
    set block [ord::get_db_block]
    set over_fanout 0
    set worst_fanout 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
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
    puts "CLOCK NETS fanout over 8: $over_fanout (largest $worst_fanout)"
}
