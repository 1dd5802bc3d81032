source flow/load.tcl
source flow/report.tcl

read_verilog $build_dir/1_synth.v
link_design $design
report_cells synthesis
report_gated_flops
set block [ord::get_db_block]

# KEPT CELLS
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $keep_masters} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "dont_touch on $kept delay cells"

# ABC BUFFERS
# Only buffers that ABC named are removed; remove_buffers with an empty list would strip every buffer.
set abc_buffers {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "buffer" && [regexp {^_[0-9]+_$} [$inst getName]]} {
        lappend abc_buffers [$inst getName]
    }
}
if {[llength $abc_buffers] > 0} {
    remove_buffers {*}$abc_buffers
}
puts "removed [llength $abc_buffers] synthesis buffers"

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole chip (reset pins of flops without reset,
# the SRAMs' mask and delay pins). Loads are split in name order into groups within the fanout
# limit, each with its own tie cell; a tie cell for every load would cost about 57,000 um2.
set db [ord::get_db]
set tie_groups 0
foreach tie [list $tie_hi_cell $tie_lo_cell] {
    lassign $tie cell port
    set master [$db findMaster $cell]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend ties $inst
        }
    }
    foreach inst $ties {
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [list [[$iterm getInst] getName] $iterm]
            }
        }
        set loads [lsort -dictionary -index 0 $loads]
        for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
            set name "[$inst getName]_$first"
            set group_tie [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block "[$net getName]_$first"]
            [$group_tie findITerm $port] connect $group_net
            foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $group_net
            }
            incr tie_groups
        }
    }
}
puts "tie cells added for load groups: $tie_groups"

# SCAN FLOPS
# The TAP and the boundary register run on tck and stay out of the chains. A flop's clock is traced
# back through buffers, inverters, clock gates and muxes to its pad; names alone miss TAP flops that
# synthesis named after top-level nets.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[cell_kind [$inst getMaster]] eq "pad"} {
            set pad_net [[$inst findITerm pad] getNet]
            foreach bterm [$pad_net getBTerms] {
                return [$bterm getName]
            }
            return ""
        }
        set iterm NULL
        foreach pin {CLK A A0 A1} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set excluded {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "flop" || [$inst isDoNotTouch]} {
        continue
    }
    if {[clock_port [$inst findITerm CLK]] in $scan_exclude_clocks} {
        $inst setDoNotTouch 1
        lappend excluded $inst
    }
}

# scan_replace leaves dont_touch instances alone.
scan_replace
foreach inst $excluded {
    $inst setDoNotTouch 0
}
puts "flops on [join $scan_exclude_clocks] kept out of scan: [llength $excluded]"

# SCAN ENABLE
# The scan enable is the net on SCE of the RTL's clock gates; synthesis put the leaf gates on it too.
set votes [dict create]
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "gate"} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict incr votes [$net getName]
    }
}
set scan_enable NULL
set best 0
dict for {name count} $votes {
    if {$count > $best} {
        set best $count
        set scan_enable [$block findNet $name]
    }
}
if {$scan_enable eq "NULL"} {
    error "no scan enable net found on the clock gates' SCE pins"
}
set connected 0
set leaf_fixed 0
foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "gate"} {
        set iterm [$inst findITerm SCE]
        if {[$iterm getNet] ne $scan_enable} {
            $iterm disconnect
            $iterm connect $scan_enable
            incr leaf_fixed
        }
    } elseif {$kind eq "flop" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm SCE] ne ""} {
        set iterm [$inst findITerm SCE]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $scan_enable
            incr connected
        }
    }
}
puts "scan enable [$scan_enable getName]: $connected scan flops, $leaf_fixed clock gates moved onto it"

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "tie"} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

report_cells scan
report_gated_flops
save_stage $build_dir/2_1_scan.odb
