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
# Starting utilization is read at the floorplan stage, before repair and the tree add cells. It is the
# target within the rounding of the core's width to whole sites and its height to whole rows, from
# either side.
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/2_2_floorplan.odb"}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_die [$floorplan_block getDieArea]
set die_area [expr {[um [$floorplan_die dx]] * [um [$floorplan_die dy]]}]
set started 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK} || [string match CORE_* [$master getType]]} {
        set started [expr {$started + double([$master getWidth]) * [$master getHeight]}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set starting [expr {$started / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
set ideal_side [expr {sqrt($started / $core_utilization) / $dbu}]
set lowest [expr {$core_utilization * $ideal_side * $ideal_side / (($ideal_side + $site_width) * ($ideal_side + $row_height))}]
set highest [expr {$core_utilization * $ideal_side * $ideal_side / (($ideal_side - $site_width) * ($ideal_side - $row_height))}]
item [expr {$starting >= $lowest - 1e-6 && $starting <= $highest + 1e-6}] \
    [format "starting utilization %.2f%% at the floorplan stage against %.0f%% (%.2f%% to %.2f%% after rounding to sites and rows)" \
        [expr {100 * $starting}] [expr {100 * $core_utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
odb::dbDatabase_destroy $floorplan_db

set summary [cell_summary]
set used 0.0
foreach kind [dict keys $summary] {
    if {$kind ni {pad filler}} {
        set used [expr {$used + [lindex [dict get $summary $kind] 1]}]
    }
}
# Timing repair at placement may add the margin to the target.
set utilization [expr {$used / [core_area_um2]}]
set ceiling [expr {$core_utilization + $utilization_margin}]
item [expr {$utilization <= $ceiling}] \
    [format "utilization %.1f%% now (at most %.1f%% after repair, %.0f%% over the %.0f%% target)" \
        [expr {100 * $utilization}] [expr {100 * $ceiling}] [expr {100 * $utilization_margin}] [expr {100 * $core_utilization}]]

# DIE
# The die goal is the specification's, read from its limits file; the die is set at the floorplan stage.
set limits [open signoff/dfe_chip.limits.toml]
set text [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $text -> die_goal]} {
    error "no die_area_um2 goal in signoff/dfe_chip.limits.toml"
}
item [expr {$die_area <= $die_goal}] [format "die area %.0f um2 against the goal of at most %.0f um2" $die_area $die_goal]
item [expr {abs([$die dx] - [$die dy]) == 0}] [format "die %.1f x %.1f um is square" [um [$die dx]] [um [$die dy]]]

# MACROS
item [expr {[llength $macros] == 8}] "[llength $macros] SRAM macros placed"
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set allowed [expr {[$box getDX] > [$box getDY] ? {R0 MX} : {R90 MXR90}}]
    item [expr {$orient in $allowed}] "$name orientation $orient is one of $allowed for its shape"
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
    set pin_x {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pbox [$iterm getBBox]
        lappend pin_x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        lappend pin_y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    }
    if {[llength $pin_y] == 0} {
        item 0 "$name has connected signal pins"
        continue
    }
    set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]) - ([$box xMin] + [$box xMax]) / 2.0}]
    set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y]) - ([$box yMin] + [$box yMax]) / 2.0}]
    set probe_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($mean_x) / [$box getDX] > abs($mean_y) / [$box getDY]} {
        set facing [expr {$mean_x < 0 ? "west" : "east"}]
        set probe_x [expr {$facing eq "west" ? [$box xMin] - $halo : [$box xMax] + $halo}]
    } else {
        set facing [expr {$mean_y < 0 ? "south" : "north"}]
        set probe_y [expr {$facing eq "south" ? [$box yMin] - $halo : [$box yMax] + $halo}]
    }
    set open [expr {$probe_x > [$core xMin] && $probe_x < [$core xMax] && $probe_y > [$core yMin] && $probe_y < [$core yMax]}]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && $probe_x > [$obox xMin] && $probe_x < [$obox xMax] && $probe_y >= [$obox yMin] && $probe_y <= [$obox yMax]} {
            set open 0
        }
    }
    item $open "$name pins face $facing into logic"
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

    # A lockup latch fed by a synchronizer's first stage gives that stage a second load.
    set first_stages {}
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]] || [$inst findITerm D] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm D] getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || [cell_kind [$driver getMaster]] ne "buffer"} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver eq "NULL"} {
            continue
        }
        set name [regsub {\$.*$} [string map {\\ {}} [$driver getName]] {}]
        foreach pattern $scan_sync_first_stages {
            if {[string match $pattern $name]} {
                lappend first_stages "$name into [$inst getName]"
            }
        }
    }
    item [expr {[llength $first_stages] == 0}] \
        "lockup latches fed by a synchronizer's first stage: [llength $first_stages] [join $first_stages {, }]"
}

puts "FLOORPLAN CHECK: [expr {$misses == 0 ? "PASS" : "FAIL ($misses)"}]"
if {$misses > 0} {
    exit 1
}
