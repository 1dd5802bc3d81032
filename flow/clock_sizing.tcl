# CLOCK BUFFER SIZING
# The tree builder sized the clock buffers for reach, and most drive under 60 fF, while a buffer's internal
# power follows its size, not its load: a buf_16 takes 0.077 pJ a transition against 0.010 pJ for a buf_2
# at typical. Each one, deepest first, takes the smallest size that keeps the slew at its loads within
# sizing_slew at the slow corner and puts no sink below it later than the latest sink of its clock did
# before, so the insertion delay stays as built. Gated buffers are sized too: since the sequencer's gate
# they draw most of the tree's full-load power. The buffers ahead of the sample clock mux's test input,
# which func does not time, keep their size. Sourced by the second ECO stage on extracted parasitics,
# which stay valid through a cell swap, ahead of its routing and hold repair.
set sizing_slew 0.25
set sizing_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc sizing_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc sizing_depth {inst} {
    set depth 0
    while {[set input [$inst findITerm A]] ne "NULL" && [set driver [sizing_driver $input]] ne "NULL"
            && [regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        set inst $driver
        incr depth
    }
    return $depth
}

# Clock pins of registers and SRAMs below a net, through tree cells.
proc sizing_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
            lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [sizing_sinks [$output getNet]]]
                }
            }
        }
    }
    return $found
}

proc sizing_group {pin} {
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# BOUNDS
# Every sink's clocks and latest arrival before sizing; the bound of a sink is the latest arrival of its
# clocks' group. A sink behind an inverted clock arrives half a period later and forms a group of its own.
set sizing_bound {}
set sizing_key {}
lassign [clock_sinks] sizing_registers sizing_srams
foreach pin [concat $sizing_registers $sizing_srams] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    set clocks [sizing_group $pin]
    if {[llength $clocks] == 0} {
        continue
    }
    set period [get_property [get_clocks [lindex $clocks 0]] period]
    set key [list $clocks [expr {$arrival > 0.5 * $period}]]
    dict set sizing_key [get_full_name $pin] $key
    if {![dict exists $sizing_bound $key] || $arrival > [dict get $sizing_bound $key]} {
        dict set sizing_bound $key $arrival
    }
}

# CANDIDATES
set sizing_mux_pin NULL
foreach inst [$block getInsts] {
    if {[string match *u_smp_clk_mux* [$inst getName]] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        set sizing_mux_pin [get_pins "[$inst getName]/A1"]
    }
}
if {$sizing_mux_pin eq "NULL"} {
    error "clock sizing: no sample clock mux found"
}
set sizing_test_branch {}
foreach cell [get_fanin -to $sizing_mux_pin -flat -only_cells] {
    dict set sizing_test_branch [get_full_name $cell] 1
}
set sizing_candidates {}
foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_(4|8|16)$} [[$inst getMaster] getName]]
                && ![dict exists $sizing_test_branch [$inst getName]]} {
            lappend sizing_candidates [list [sizing_depth $inst] $inst]
        }
    }
}

# SIZING
set sizing_count 0
set sizing_kinds {}
foreach item [lsort -integer -decreasing -index 0 $sizing_candidates] {
    set inst [lindex $item 1]
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set output [get_pins $name/X]
    set sinks [sizing_sinks [[$inst findITerm X] getNet]]
    foreach cell [lrange $sizing_cells 0 [expr {[lsearch $sizing_cells $original] - 1}]] {
        replace_cell [get_cells $name] $cell
        set fits [expr {[get_property $output slew_max] <= $sizing_slew}]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[get_property $pin slew_max] > $sizing_slew} {
                set fits 0
            }
        }
        foreach pin $sinks {
            if {!$fits} {
                break
            }
            if {![dict exists $sizing_key [get_full_name $pin]]} {
                continue
            }
            set key [dict get $sizing_key [get_full_name $pin]]
            if {[get_property $pin arrival_max_rise] > [dict get $sizing_bound $key] + 0.0005} {
                set fits 0
            }
        }
        if {$fits} {
            incr sizing_count
            dict incr sizing_kinds "$original to $cell"
            break
        }
        replace_cell [get_cells $name] $original
    }
}
puts "CLOCK SIZING [llength $sizing_candidates] buffers, $sizing_count resized"
dict for {kind count} $sizing_kinds {
    puts "CLOCK SIZING $kind: $count"
}
