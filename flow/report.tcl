proc cell_kind {master} {
    set name [$master getName]
    set type [$master getType]
    if {[string match PAD* $type] || [string match COVER* $type]} {
        return pad
    }
    if {[string match BLOCK* $type]} {
        return macro
    }
    switch -glob $name {
        sg13g2_buf_* {return buffer}
        sg13g2_tie* {return tie}
        sg13g2_fill_* - sg13g2_decap_* {return filler}
        sg13g2_*gcp_* {return gate}
        sg13g2_*df* {return flop}
        sg13g2_dl[hl]* {return latch}
        default {return logic}
    }
}

# Counts and areas by kind; logic excludes buffers and ties.
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach kind {pad macro buffer tie filler gate flop latch logic} {
        set count($kind) 0
        set area($kind) 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        incr count($kind)
        set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set summary {}
    foreach kind {pad macro buffer tie filler gate flop latch logic} {
        dict set summary $kind [list $count($kind) $area($kind)]
    }
    return $summary
}

proc report_cells {title} {
    set summary [cell_summary]
    puts "CELLS $title"
    set std_count 0
    set std_area 0.0
    foreach kind [dict keys $summary] {
        lassign [dict get $summary $kind] count area
        puts [format "  %-8s %7d %12.1f um2" $kind $count $area]
        if {$kind ni {pad macro filler}} {
            incr std_count $count
            set std_area [expr {$std_area + $area}]
        }
    }
    lassign [dict get $summary logic] logic_count
    lassign [dict get $summary flop] flop_count
    lassign [dict get $summary gate] gate_count
    lassign [dict get $summary latch] latch_count
    set counted [expr {$logic_count + $flop_count + $gate_count + $latch_count}]
    puts [format "  standard cells %d (%.1f um2), logic cells without buffers and ties %d" $std_count $std_area $counted]
}

# Flops whose clock pin is driven by a clock gate output, through buffers at most.
proc report_gated_flops {} {
    set block [ord::get_db_block]
    set total 0
    set gated 0
    foreach inst [$block getInsts] {
        if {[cell_kind [$inst getMaster]] ne "flop"} {
            continue
        }
        incr total
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set kind [cell_kind [[$driver getInst] getMaster]]
            if {$kind eq "gate"} {
                incr gated
                break
            }
            if {$kind ne "buffer"} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    if {$total > 0} {
        puts [format "GATED FLOPS %d of %d (%.1f%%)" $gated $total [expr {100.0 * $gated / $total}]]
    }
}

proc core_area_um2 {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

proc report_utilization {title} {
    set summary [cell_summary]
    set used 0.0
    foreach kind [dict keys $summary] {
        if {$kind ni {pad filler}} {
            set used [expr {$used + [lindex [dict get $summary $kind] 1]}]
        }
    }
    set core [core_area_um2]
    puts [format "UTILIZATION %s %.1f%% (cells and macros %.0f um2 over core %.0f um2)" $title [expr {100.0 * $used / $core}] $used $core]
}
