# Clock source of a flop or latch pin in test mode: the pad's port, the root net that the clock tree
# is built from (the nearest clock mux output, else the pad output), and whether an odd number of
# inverters lies on the way. Muxes are followed on A1, the input that clk_mux selects in test mode.
proc scan_clock_source {iterm} {
    set inverted 0
    set root ""
    for {set depth 0} {$depth < 24} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[cell_kind [$inst getMaster]] eq "pad"} {
            if {$root eq ""} {
                set root [$net getName]
            }
            foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
                return [list [$bterm getName] $root $inverted]
            }
            return {}
        }
        switch -glob $master {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set iterm [$inst findITerm A]
            }
            sg13g2_buf_* {
                set iterm [$inst findITerm A]
            }
            sg13g2_*gcp_* {
                set iterm [$inst findITerm CLK]
            }
            sg13g2_mux2_* {
                if {$root eq ""} {
                    set root [$net getName]
                }
                set iterm [$inst findITerm A1]
            }
            default {
                return {}
            }
        }
    }
    return {}
}

proc stitch_scan_chains {} {
    global scan_chains scan_exclude_clocks scan_in_ports scan_out_pins scan_sync_first_stages scan_head_excluded row_height
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # CHAIN ENDS
    if {[llength $scan_in_ports] != $scan_chains || [llength $scan_out_pins] != $scan_chains} {
        error "scan_in_ports and scan_out_pins must name $scan_chains chain ends each"
    }
    set heads {}
    foreach port $scan_in_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "scan input port $port not found"
        }
        set head NULL
        foreach iterm [[$bterm getNet] getITerms] {
            set p2c [[$iterm getInst] findITerm p2c]
            if {$p2c ne "NULL" && [$p2c getNet] ne "NULL"} {
                set head $p2c
            }
        }
        if {$head eq "NULL"} {
            error "no input pad drives the core from $port"
        }
        lappend heads $head
    }
    set tails {}
    foreach pin $scan_out_pins {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
        if {$inst eq "NULL"} {
            error "scan output cell [file dirname $pin] not found"
        }
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm eq "NULL"} {
            error "scan output pin $pin not found"
        }
        lappend tails $iterm
    }

    # SCAN FLOPS BY CLOCK
    set flops {}
    foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL" || [cell_kind [$inst getMaster]] ne "flop"} {
            continue
        }
        if {[$scan_data getNet] ne "NULL"} {
            error "[$inst getName] already has its scan input connected; the chains are stitched once"
        }
        set source [scan_clock_source [$inst findITerm CLK]]
        if {$source eq {}} {
            error "clock of [$inst getName] cannot be traced to a pad"
        }
        lassign $source port root inverted
        if {$port in $scan_exclude_clocks} {
            error "scan flop [$inst getName] is clocked from $port, which stays out of the chains"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y "$root [expr {$inverted ? {fall} : {rise}}]"]
    }
    set total [llength $flops]
    if {$total < $scan_chains} {
        error "$total scan flops for $scan_chains chains"
    }

    # REGIONS
    # The core is cut into horizontal stripes of equal flop count, chain 0 in the south, so the
    # lengths differ by one at most. Each stripe is walked in bands of eight rows, west to east in the
    # first band and turning at each end. An odd band count starts a chain at the west, where the
    # scan inputs are, and ends it at the east beside the output muxes.
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set band_height [expr {round(8 * $row_height * $dbu)}]
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $total / $scan_chains}]
        set last [expr {($chain + 1) * $total / $scan_chains - 1}]
        set stripe [lrange $flops $first $last]
        set bottom [lindex $stripe 0 2]
        set top [lindex $stripe end 2]
        set bands [expr {max(1, int(round(double($top - $bottom) / $band_height)))}]
        if {$bands % 2 == 0} {
            incr bands
        }
        set height [expr {double($top - $bottom + 1) / $bands}]
        set keyed {}
        foreach flop $stripe {
            lassign $flop inst x y
            set band [expr {min($bands - 1, int(($y - $bottom) / $height))}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along {*}$flop]
        }
        lappend chains [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    }

    # SEGMENTS BY CLOCK
    # Falling-edge segments come first in a chain, since a rising-edge flop followed by a falling-edge
    # one would pass a bit on in half a cycle.
    set lockup_master [$db findMaster sg13g2_dllrq_1]
    set tie_master [$db findMaster sg13g2_tiehi]
    if {$lockup_master eq "NULL" || $tie_master eq "NULL"} {
        error "sg13g2_dllrq_1 or sg13g2_tiehi is missing from the cell views"
    }
    set constant_masters [list $tie_master [$db findMaster sg13g2_tielo]]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set order {}
        set segment_flops [dict create]
        foreach entry [lindex $chains $chain] {
            set domain [lindex $entry 5]
            if {![dict exists $segment_flops $domain]} {
                lappend order $domain
            }
            dict lappend segment_flops $domain [lindex $entry 2]
        }
        set falling {}
        set rising {}
        foreach domain $order {
            if {[lindex $domain 1] eq "fall"} {
                lappend falling $domain
            } else {
                lappend rising $domain
            }
        }
        set order [concat $falling $rising]

        # A synchronizer's first stage never ends a segment: its output would also feed the lockup
        # latch into the next segment or the chain's scan output. The last flop of each segment that
        # is not one takes the end.
        foreach domain $order {
            set segment [dict get $segment_flops $domain]
            for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
                set name [regsub {\$.*$} [string map {\\ {}} [[lindex $segment $index] getName]] {}]
                set first_stage 0
                foreach pattern $scan_sync_first_stages {
                    if {[string match $pattern $name]} {
                        set first_stage 1
                    }
                }
                if {!$first_stage} {
                    break
                }
            }
            if {$index < 0} {
                error "chain $chain: every flop of segment $domain is a synchronizer's first stage"
            }
            set end_flop [lindex $segment $index]
            dict set segment_flops $domain [concat [lreplace $segment $index $index] [list $end_flop]]
        }

        # A chain never starts on a register that the scan input ports feed in func: the SDC's maximum
        # delay into each head's scan data pin frees the port at that register, and signoff's crossings
        # check then reads the port's own data path into it as asynchronous. The first flop of the first
        # segment that is not one takes the head.
        set segment [dict get $segment_flops [lindex $order 0]]
        for {set index 0} {$index < [llength $segment]} {incr index} {
            set name [regsub {\$.*$} [string map {\\ {}} [[lindex $segment $index] getName]] {}]
            set excluded 0
            foreach pattern $scan_head_excluded {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                break
            }
        }
        if {$index == [llength $segment] || ([llength $order] == 1 && $index == [llength $segment] - 1)} {
            error "chain $chain: no flop of its first segment may take the head"
        }
        set head_flop [lindex $segment $index]
        dict set segment_flops [lindex $order 0] [concat [list $head_flop] [lreplace $segment $index $index]]

        # STITCH
        set previous_net [[lindex $heads $chain] getNet]
        set previous_inst [[lindex $heads $chain] getInst]
        set previous_domain ""
        set previous_clock NULL
        set lockups 0
        set wire 0
        set count 0
        foreach domain $order {
            set segment [dict get $segment_flops $domain]
            if {$previous_domain ne ""} {
                # The latch closes on the rising edge of the clock that launches into it, or for a
                # falling-edge to rising-edge change on the capturing clock, so it never adds a stage.
                set first_flop [lindex $segment 0]
                if {[lindex $previous_domain 1] eq "fall" && [lindex $domain 1] eq "rise"} {
                    set clock_net [[$first_flop findITerm CLK] getNet]
                    set near $first_flop
                } else {
                    set clock_net $previous_clock
                    set near $previous_inst
                }
                set name "scan_lockup_${chain}_$lockups"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                lassign [$near getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                set tie_net [odb::dbNet_create $block "${name}_reset_n"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm GATE_N] connect $clock_net
                [$latch findITerm D] connect $previous_net
                set latch_net [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $latch_net
                set previous_net $latch_net
                incr lockups
            }
            foreach flop $segment {
                if {$count == 0} {
                    set first_name [$flop getName]
                }
                [$flop findITerm SCD] connect $previous_net
                lassign [$flop getLocation] x y
                lassign [$previous_inst getLocation] previous_x previous_y
                incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
                set output [$flop findITerm Q]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "scan_q_[$flop getId]"]
                }
                set previous_net [$output getNet]
                set previous_inst $flop
                set previous_clock [[$flop findITerm CLK] getNet]
                incr count
            }
            set previous_domain $domain
        }

        # CHAIN OUTPUT
        set tail [lindex $tails $chain]
        set old_net [$tail getNet]
        if {$old_net ne "NULL"} {
            $tail disconnect
            set remaining [$old_net getITerms]
            if {[llength $remaining] == 1 && [[[lindex $remaining 0] getInst] getMaster] in $constant_masters} {
                odb::dbInst_destroy [[lindex $remaining 0] getInst]
                odb::dbNet_destroy $old_net
            }
        }
        $tail connect $previous_net
        lassign [[$tail getInst] getLocation] x y
        lassign [$previous_inst getLocation] previous_x previous_y
        incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]

        puts "SCAN chain $chain: $count flops, $lockups lockup latches, first $first_name last [$previous_inst getName]"
        puts [format "SCAN chain %d: clock segments %s, wiring %.0f um cell to cell" \
            $chain [join [lmap domain $order {string map {" " /} $domain}] ", "] [expr {double($wire) / $dbu}]]
    }

    # Supplies of the latches and tie cells come from the grid's own connection rules. Supply nets
    # are dont_touch from the pad script on, which global_connect honours, so they are released around it.
    set supply_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
            lappend supply_nets $net
            $net setDoNotTouch 0
        }
    }
    global_connect
    foreach net $supply_nets {
        $net setDoNotTouch 1
    }
}
