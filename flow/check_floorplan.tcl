source flow/load.tcl
source flow/report.tcl
load_stage $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc item {ok text} {
    global misses
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr misses
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "macro"} {
        lappend macros $inst
    }
}

# UTILIZATION
# The core is sized at 53% or by the macro rows, whichever is larger; repair may add a few points.
set summary [cell_summary]
set used 0.0
foreach kind [dict keys $summary] {
    if {$kind ni {pad filler}} {
        set used [expr {$used + [lindex [dict get $summary $kind] 1]}]
    }
}
set utilization [expr {$used / [core_area_um2]}]
set widest 0.0
set row_widths [dict create]
foreach inst $macros {
    dict lappend row_widths [[$inst getBBox] yMin] [um [[$inst getBBox] getDX]]
}
dict for {y widths} $row_widths {
    set widest [expr {max($widest, [tcl::mathop::+ {*}$widths])}]
}
set row_bound [expr {$widest + $macro_gap}]
set core_side [um [$core dx]]
set rows_bind [expr {$core_side <= $row_bound + 2 * $site_width + 0.01 && $utilization < $core_utilization}]
item [expr {$utilization <= $core_utilization + $utilization_margin}] \
    [format "utilization %.1f%% against the %.0f%% target (at most %.0f%% after repair)" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * ($core_utilization + $utilization_margin)}]]
item [expr {$utilization >= $core_utilization - 0.01 || $rows_bind}] \
    [format "core side %.1f um: %s" $core_side \
        [expr {$rows_bind ? "set by the macro rows ($row_bound um with their gaps)" : "set by utilization"}]]
# North-south wiring: every row between the two channels leaves at least one gap of macro_gap
dict for {y widths} $row_widths {
    set spans {}
    set on_edge 0
    foreach inst $macros {
        if {[[$inst getBBox] yMin] == $y} {
            set on_edge [expr {$on_edge || $y < [$core yMin] + $row_height * $dbu || [[$inst getBBox] yMax] > [$core yMax] - $row_height * $dbu}]
            lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    if {$on_edge} {
        continue
    }
    set edge [$core xMin]
    set widest_gap 0.0
    foreach span [lsort -integer -index 0 $spans] {
        set widest_gap [expr {max($widest_gap, [um [expr {[lindex $span 0] - $edge}]])}]
        set edge [lindex $span 1]
    }
    set widest_gap [expr {max($widest_gap, [um [expr {[$core xMax] - $edge}]])}]
    item [expr {$widest_gap >= $macro_gap - 0.01}] \
        [format "macro row at y %.1f um leaves a wiring gap of %.1f um (at least %.0f um)" [um $y] $widest_gap $macro_gap]
}
item [expr {abs([$die dx] - [$die dy]) == 0}] [format "die %.1f x %.1f um is square" [um [$die dx]] [um [$die dy]]]

# MACROS
item [expr {[llength $macros] == 8}] "[llength $macros] SRAM macros placed"
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    item [expr {$orient in {R0 MX}}] "$name orientation $orient is R0 or MX"
    item [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    item [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name lies inside the core"
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name} {
            set obox [$other getBBox]
            set overlap [expr {min([$box xMax], [$obox xMax]) > max([$box xMin], [$obox xMin]) && min([$box yMax], [$obox yMax]) > max([$box yMin], [$obox yMin])}]
            item [expr {!$overlap}] "$name does not overlap [$other getName]"
        }
    }

    # Pins face their logic: the strip just beyond the pin edge is in the core and under no macro.
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pbox [$iterm getBBox]
        lappend pin_y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    }
    if {[llength $pin_y] == 0} {
        item 0 "$name has connected signal pins"
        continue
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
    set facing [expr {$pin_mean < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
    set probe_y [expr {$facing eq "south" ? [$box yMin] - $halo : [$box yMax] + $halo}]
    set probe_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set open [expr {$probe_y > [$core yMin] && $probe_y < [$core yMax]}]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && $probe_x > [$obox xMin] && $probe_x < [$obox xMax] && $probe_y >= [$obox yMin] && $probe_y <= [$obox yMax]} {
            set open 0
        }
    }
    item $open "$name pins face $facing into a logic channel"
}

# Keep-outs: no row within a macro's halo, and once legalized no standard cell there
set row_hits 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$rbox xMax] > [$mbox xMin] - $halo && [$rbox xMin] < [$mbox xMax] + $halo &&
            [$rbox yMax] > [$mbox yMin] - $halo && [$rbox yMin] < [$mbox yMax] + $halo} {
            incr row_hits
        }
    }
}
item [expr {$row_hits == 0}] "no row within $macro_halo um of a macro ($row_hits found)"
if {[info exists ::env(CHECK_LEGAL)] && !$::env(CHECK_LEGAL)} {
    puts "N/A  standard cells in macro halos: placement not legalized yet"
    set macros_to_scan {}
} else {
    set macros_to_scan $macros
}
set intruders 0
foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {pad macro} || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros_to_scan {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "     [$inst getName] within the halo of [$macro getName]"
            }
        }
    }
}
if {[llength $macros_to_scan] > 0} {
    item [expr {$intruders == 0}] "no standard cell within $macro_halo um of a macro ($intruders found)"
}

# PADS
# Each side holds its pads in the listed order; supplies are matched by master.
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set depth [expr {round(($pad_depth + $bondpad_size + $sealring_offset) * $dbu)}]
foreach side {north east south west} {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_IOPad* $master]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_side [switch $side {
            north {expr {$cy > $die_y1 - $depth}}
            south {expr {$cy < $depth}}
            east {expr {$cx > $die_x1 - $depth}}
            west {expr {$cx < $depth}}
        }]
        if {$on_side} {
            lappend found [list [expr {$side in {north south} ? $cx : $cy}] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $found] {
        set inst [lindex $pair 1]
        set master [[$inst getMaster] getName]
        set label $master
        foreach supply [array names supply_pad_master] {
            if {$supply_pad_master($supply) eq $master} {
                set label $supply
            }
        }
        if {$label eq $master} {
            set label ?
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getName] eq "pad" && $net ne "NULL"} {
                    foreach bterm [$net getBTerms] {
                        set label [$bterm getName]
                    }
                }
            }
        }
        lappend ordered $label
    }
    set expected [set pads_$side]
    item [expr {$ordered eq [list {*}$expected]}] "$side pads in order: $ordered"
    item [expr {"VDD" in $ordered && "VSS" in $ordered}] "$side side has a core VDD and a core VSS pad"
}

# ROUTING LAYERS
item [expr {$max_route_layer eq "Metal5"}] "flow signal top layer is $max_route_layer"
set db_top [$block getMaxRoutingLayer]
if {$db_top > 0} {
    set top_name [[[ord::get_db_tech] findRoutingLayer $db_top] getName]
    item [expr {$top_name eq "Metal5"}] "database signal top layer is $top_name"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer {TopMetal1 TopMetal2} {
        if {[$wire getLength] > 0 && [string first $layer [odb::dbWireDecoder_getLayers $wire]] >= 0} {
            incr high_wires
        }
    }
}
item [expr {$high_wires == 0}] "no signal wire above Metal5 ($high_wires nets)"
foreach layer $signal_layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set ok [expr {$grid ne "NULL"}]
    if {$ok} {
        set x_pitch [um [lindex [$grid getGridPatternX 0] 2]]
        set y_pitch [um [lindex [$grid getGridPatternY 0] 2]]
        set ok [expr {abs($x_pitch - $track_pitch_x) < 1e-6 && abs($y_pitch - $track_pitch_y) < 1e-6}]
        item $ok "$layer tracks $x_pitch x $y_pitch um"
    } else {
        item 0 "$layer has tracks"
    }
}

# SCAN
set scan_flops 0
set flops 0
set heads 0
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "flop"} {
        continue
    }
    incr flops
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        continue
    }
    incr scan_flops
    set net [$scd getNet]
    if {$net eq "NULL"} {
        continue
    }
    # The chain's previous flop may sit behind repair buffers or a lockup latch.
    set from_flop 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            set from_flop 1
            break
        }
        set through [expr {[cell_kind [$driver getMaster]] eq "buffer" ? "A" :
            ([string match sg13g2_dllrq* [[$driver getMaster] getName]] ? "D" : "")}]
        if {$through eq ""} {
            break
        }
        set net [[$driver findITerm $through] getNet]
    }
    if {!$from_flop} {
        incr heads
    }
}
item [expr {$scan_flops > 0}] "$scan_flops of $flops flops are scan flops"
if {$heads == 0} {
    puts "N/A  scan chains: none stitched yet"
} else {
    item [expr {$heads == $scan_chains}] "$heads scan chains against $scan_chains"
}

puts "FLOORPLAN CHECK: [expr {$misses == 0 ? "PASS" : "FAIL ($misses)"}]"
if {$misses > 0} {
    exit 1
}
