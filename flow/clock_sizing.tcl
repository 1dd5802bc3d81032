# CLOCK BUFFER SIZING
# The tree builder sized the clock buffers for reach, and most drive under 60 fF, while a buffer's internal
# power follows its size, not its load: a buf_16 takes 0.077 pJ a transition against 0.010 pJ for a buf_2
# at typical. Each one, deepest first, takes the smallest size that keeps the slew at its loads within
# sizing_slew at the typical corner, where signoff holds clock pins to 150 ps, and keeps every sink below
# its driver within its window. Gated buffers are sized too: since the sequencer's gate they draw most of
# the tree's full-load power. The buffers ahead of the sample clock mux's test input, which func does not
# time, keep their size. Sourced by the second ECO stage on extracted parasitics, which stay valid through
# a cell swap, ahead of its routing and repair; that stage loads the typical corner as a third scene.
#
# WINDOWS
# A smaller buffer makes the sinks below it later and, through its smaller input load, the sinks below its
# siblings earlier. A bound on lateness alone loses setup: an SRAM clocked later launches its read data
# late, and a launching register moves against its capturing one. So each sink gets a window
# from the setup slack that it had before sizing: it may come later by half the slack of the paths that it
# launches (slack_max of its clock pin) and earlier by half the slack of the paths that it captures (its
# data inputs), less sizing_margin each, and never later than the latest sink of its clocks. Halves, since
# both ends of one path may move. Every sink below the buffer's driver is checked after each trial size.
# slew at the typical corner, ns, judged on the typical corner itself. It stays 30 ps under sign-off's
# 150 ps, for the growth of the wires after sizing, up to the hand-off's extraction.
set sizing_slew 0.120
# setup slack kept back from each window, ns
set sizing_margin 0.10
# movement allowed beyond a closed window, ns
set sizing_tolerance 0.002
set sizing_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Worst slew at a pin at the typical corner, ns: rise and fall, early and late, as report_slews reads them.
proc sizing_typ_slew {pin} {
    array set keys {-scenes typ}
    set scenes [sta::parse_scenes_or_all keys]
    set values {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach side {min max} {
                lappend values [$vertex slew_scenes_string $edge $scenes $side 0 4]
            }
        }
    }
    if {[llength $values] == 0 || [llength [lsearch -all -not -regexp $values {^[0-9]+\.[0-9]+$}]] > 0} {
        error "clock sizing: no typical slew read at [get_full_name $pin]: '$values'"
    }
    return [tcl::mathfunc::max {*}$values]
}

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
# Every sink's clocks and arrival before sizing. A sink behind an inverted clock arrives half a period later
# and forms a group of its own.
proc sizing_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
        return 1e6
    }
    return $slack
}
set sizing_bound {}
set sizing_key {}
set sizing_window {}
set sizing_closed 0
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
    set name [get_full_name $pin]
    dict set sizing_key $name $key
    if {![dict exists $sizing_bound $key] || $arrival > [dict get $sizing_bound $key]} {
        dict set sizing_bound $key $arrival
    }
    set launch [sizing_slack $pin]
    set capture 1e6
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[get_full_name $input] ne $name} {
            set capture [expr {min($capture, [sizing_slack $input])}]
        }
    }
    set late [expr {max(0.0, ($launch - $sizing_margin) / 2.0)}]
    set early [expr {max(0.0, ($capture - $sizing_margin) / 2.0)}]
    if {$late == 0.0 || $early == 0.0} {
        incr sizing_closed
    }
    dict set sizing_window $name [list [expr {$arrival - $early - $sizing_tolerance}] \
        [expr {$arrival + $late + $sizing_tolerance}]]
}
puts "CLOCK SIZING [dict size $sizing_window] sinks, $sizing_closed with a closed side"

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
    # the sinks below the buffer's driver: its own and its siblings'
    set parent [[$inst findITerm A] getNet]
    set sinks [sizing_sinks [expr {$parent ne "NULL" ? $parent : [[$inst findITerm X] getNet]}]]
    foreach cell [lrange $sizing_cells 0 [expr {[lsearch $sizing_cells $original] - 1}]] {
        replace_cell [get_cells $name] $cell
        set fits [expr {[sizing_typ_slew $output] <= $sizing_slew}]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {$fits && [sizing_typ_slew $pin] > $sizing_slew} {
                set fits 0
            }
        }
        foreach pin $sinks {
            if {!$fits} {
                break
            }
            set sink [get_full_name $pin]
            if {![dict exists $sizing_key $sink]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            lassign [dict get $sizing_window $sink] earliest latest
            if {$arrival > min($latest, [dict get $sizing_bound [dict get $sizing_key $sink]] + 0.0005)
                    || $arrival < $earliest} {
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
