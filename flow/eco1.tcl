source flow/config.tcl
source flow/load.tcl
set eco_build $::env(ECO_BUILD)
set eco_patch $::env(ECO_PATCH)
file mkdir $eco_build/reports $eco_build/views

# Functional ECO on release 1.0's final database. The patch (flow/eco1_diff.py) names the registers
# whose data or clear cones change, the gates of those cones in the resynthesised netlist, and the
# cells that the new RTL no longer has. Start cells stay where they are; only new cells are placed, and
# only the nets whose pins change are routed again.
load_stage $build_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# Release 1.0's parasitics time the clock trees when a new register picks its leaf.
read_spef $build_dir/views/$design.spef
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# as in the route stage
set_global_routing_layer_adjustment Metal4 0.10
source $eco_patch

# The supply nets are dont_touch, which stops removing a cell; they are held again before the database
# is written.
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
        lappend supply_nets $net
        $net setDoNotTouch 0
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        # the database keeps bus brackets escaped
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: $name is not in the database"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells and nets that the ECO removes are cut off at once but destroyed only after routing and antenna
# repair: the global router keeps its own view of the nets, and an antenna repair that met a destroyed
# cell there stopped with a segmentation fault.
set retired_insts {}
set retired_nets {}
proc retire_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
            $iterm disconnect
        }
    }
    lappend ::retired_insts $inst
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
        dict set ::touched [$net getName] 1
    }
}

# Fill leaves the rows until the end, so that new cells find free sites beside the removed ones, which
# stay in place until routing is done. The global router follows every edit from here on, so that it
# routes exactly the nets they touch.
remove_fillers
global_route -start_incremental

# REMOVED CELLS
# A removed scan flop leaves its chain: the flop or lockup latch that took its output as scan data,
# through hold buffers or not, takes its scan input instead. The hold buffers left behind are swept
# below with the other dead cells.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                lappend loads $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set out [$inst findITerm X]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $loads
}

set removed {}
set chain_repairs 0
foreach name $eco_removed {
    set inst [find_inst $name]
    set scan_in [$inst findITerm SCD]
    set scan_out [$inst findITerm Q]
    if {$scan_in ne "NULL"} {
        set chain_net [$scan_in getNet]
        set loads [scan_loads [$scan_out getNet]]
        if {[llength $loads] != 1} {
            error "ECO: scan flop $name feeds [llength $loads] scan inputs, not one"
        }
        foreach iterm $loads {
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $chain_net
            touch $chain_net
            incr chain_repairs
            puts "ECO chain: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [$chain_net getName], the scan input of $name"
        }
    }
    lappend removed $name
    retire_inst $inst
}

# CHANGED REGISTER PINS
foreach {name pin token} $eco_connections {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
}

# NEW CELLS
# A boundary signal that the layout buffers (the core reset tree) is taken from the net of its tree
# nearest to the cell that reads it, among the nets whose driver stays within the Liberty's fanout limit.
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set out [$inst findITerm X]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

# A clock pin takes a leaf of its tree that already clocks registers or clock gates, ahead of any gate:
# the leaf whose latency at the slow corner lies nearest the middle of the tree's leaves.
proc clock_pin_of {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]
                && [[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
            return $iterm
        }
    }
    return NULL
}

# Latest clock latency at a clock pin at the slow corner, in ns: the arrival less the time of the clock
# edge that it comes from, so that registers on either edge compare.
proc pin_latency {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ slow \S+ (\S+) ([\^v]) \(clock prop} [$path tag] -> clock edge]} {
                    continue
                }
                set edge_time [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
                set time [expr {[$path arrival] * 1e9 - $edge_time}]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
            $paths finish
        }
    }
    return $latest
}

proc leaf_arrival {net} {
    return [pin_latency [clock_pin_of $net]]
}

# Clock pins of the flops and latches that a clock net reaches through buffers, inverters, delay cells,
# clock gates and clock muxes.
proc tree_registers {net} {
    set pins {}
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set out NULL
            if {[string match *lgcp* $master]} {
                set out [$inst findITerm GCLK]
            } elseif {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
                    lappend pins $iterm
                }
                continue
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate|mux2)_} $master]} {
                set out [lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
            }
            if {$out ne "NULL" && $out ne "" && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
                dict set seen [[$out getNet] getName] 1
                lappend nets [$out getNet]
            }
        }
    }
    return $pins
}

proc clock_leaf {nets sink} {
    global tie_fanout
    sta::worst_slack_cmd max
    set arrivals {}
    foreach net $nets {
        if {[clock_pin_of $net] ne "NULL"} {
            set time [leaf_arrival $net]
            if {$time ne ""} {
                dict set arrivals $net $time
            }
        }
    }
    if {[dict size $arrivals] == 0} {
        error "ECO: no leaf of the clock tree has a timed arrival"
    }
    set times [lsort -real [dict values $arrivals]]
    set middle [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
    lassign [inst_center $sink] x y
    set best NULL
    set best_key {}
    dict for {net time} $arrivals {
        if {[net_loads $net] >= $tie_fanout} {
            continue
        }
        lassign [inst_center [[clock_pin_of $net] getInst]] dx dy
        set key [list [format %.3f [expr {abs($time - $middle)}]] [expr {abs($dx - $x) + abs($dy - $y)}]]
        if {$best eq "NULL" || [lindex $key 0] < [lindex $best_key 0]
                || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $net
            set best_key $key
        }
    }
    if {$best eq "NULL"} {
        error "ECO: every leaf of the clock tree is at the fanout limit"
    }
    puts [format "ECO clock leaf %s: latency %.3f ns at slow, tree from %.3f to %.3f ns" [$best getName] \
        [dict get $arrivals $best] [lindex $times 0] [lindex $times end]]
    return $best
}

proc boundary_net {token sink {leaf 0}} {
    global tie_fanout
    lassign [split [string range $token 4 end] /] name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: boundary $name/$pin has no net"
    }
    if {$leaf} {
        return [clock_leaf [buffered_nets [$iterm getNet]] $sink]
    }
    lassign [inst_center $sink] x y
    set best NULL
    set best_distance inf
    foreach net [buffered_nets [$iterm getNet]] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [net_loads $net] >= $tie_fanout} {
            continue
        }
        lassign [inst_center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "ECO: every net of $name/$pin is at the fanout limit"
    }
    return $best
}

# New cells start at the register they feed, then at the centre of their pins once those are known.
set new_cells {}
set new_nets {}
set cell_index 0
foreach {gate master_name terms} $eco_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    # added registers keep their names, which equivalence matches; gates get names of the ECO's own
    if {[string index $gate 0] eq "_"} {
        incr cell_index
        set inst [odb::dbInst_create $block $master eco1_cell_$cell_index]
    } else {
        set inst [odb::dbInst_create $block $master $gate]
        puts "ECO add register $gate ([$master getName])"
    }
    dict set new_cells $gate $inst
}
proc token_net {token sink {leaf 0}} {
    global new_nets block
    switch -glob -- $token {
        new:* {
            if {![dict exists $new_nets $token]} {
                set net [odb::dbNet_create $block eco1_net_[expr {[dict size $new_nets] + 1}]]
                dict set new_nets $token $net
            }
            return [dict get $new_nets $token]
        }
        pin:* {
            return [boundary_net $token $sink $leaf]
        }
        default {
            error "ECO: token $token is not a cell pin or a new net"
        }
    }
}
set sink_of {}
foreach {name pin token} $eco_connections {
    if {![dict exists $sink_of $token]} {
        dict set sink_of $token [find_inst $name]
    }
}
set clock_roots {}
# An added register starts beside the register that drives its data, which shares its clock tree, and
# moves beside its clock leaf once that is chosen.
foreach {gate master_name terms} $eco_cells {
    set inst [dict get $new_cells $gate]
    set sequential [[$inst getMaster] isSequential]
    set sink [lindex [dict values $sink_of] 0]
    foreach {pin token} $terms {
        if {[dict exists $sink_of $token]} {
            set sink [dict get $sink_of $token]
        }
        if {$sequential && $pin eq "D" && [string match pin:* $token]} {
            set sink [find_inst [lindex [split [string range $token 4 end] /] 0]]
        }
    }
    lassign [inst_center $sink] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin token} $terms {
        set net [token_net $token $inst [expr {$sequential && $pin in {CLK GATE GATE_N}}]]
        [$inst findITerm $pin] connect $net
        touch $net
        puts "ECO connect [$inst getName]/$pin to [$net getName]"
    }
    # an added register goes beside the leaf that clocks it, to keep its clock wire short
    if {$sequential && [$inst findITerm CLK] ne "NULL"} {
        lassign [inst_center [[clock_pin_of [[$inst findITerm CLK] getNet]] getInst]] x y
        $inst setLocation $x $y
        foreach {pin token} $terms {
            if {$pin eq "CLK"} {
                lassign [split [string range $token 4 end] /] root_name root_pin
                dict set clock_roots $gate [[[find_inst $root_name] findITerm $root_pin] getNet]
            }
        }
    }
}

# CLOCK LATENCY OF ADDED REGISTERS
# A leaf ahead of the clock gates reaches an added register earlier than the registers behind the gates,
# by the gates' delay. Clock delay cells, the tree builder's own kind, go on its clock pin one at a time
# until its latency at the slow corner reaches the middle of the latencies of the tree's registers, timed
# on placement parasitics.
set clock_delays 0
dict for {gate root} $clock_roots {
    set inst [dict get $new_cells $gate]
    set clock_pin [$inst findITerm CLK]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latencies {}
    foreach iterm [tree_registers $root] {
        if {[$iterm getInst] ne $inst} {
            set time [pin_latency $iterm]
            if {$time ne ""} {
                lappend latencies $time
            }
        }
    }
    if {[llength $latencies] == 0} {
        error "ECO: no timed register on the clock tree of $gate"
    }
    set latencies [lsort -real $latencies]
    set target [expr {([lindex $latencies 0] + [lindex $latencies end]) / 2.0}]
    set latency [pin_latency $clock_pin]
    puts [format "ECO clock of %s: latency %.3f ns, tree's registers %.3f to %.3f ns" $gate $latency \
        [lindex $latencies 0] [lindex $latencies end]]
    while {$latency < $target - 0.05} {
        if {$clock_delays >= 8} {
            error "ECO: $gate is still early after $clock_delays clock delay cells"
        }
        incr clock_delays
        set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] eco1_clock_delay_$clock_delays]
        set delay_net [odb::dbNet_create $block eco1_clock_delay_net_$clock_delays]
        set clock_net [$clock_pin getNet]
        $clock_pin disconnect
        [$delay findITerm A] connect $clock_net
        [$delay findITerm X] connect $delay_net
        $clock_pin connect $delay_net
        lassign [$inst getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        dict set new_cells eco1_clock_delay_$clock_delays $delay
        touch $clock_net
        touch $delay_net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latency [pin_latency $clock_pin]
        puts [format "ECO clock of %s: %d delay cells, latency %.3f ns against %.3f ns" $gate $clock_delays \
            $latency $target]
    }
}

foreach {name pin token} $eco_connections {
    set inst [find_inst $name]
    set net [token_net $token $inst]
    [$inst findITerm $pin] connect $net
    touch $net
    puts "ECO connect $name/$pin to [$net getName]"
}

# SCAN CHAIN BALANCE
# Removed scan flops shorten their chain. While the chains differ by more than one flop, the flop of the
# longest chain that lies nearest to a link of the shortest moves into that link. The flop and both ends
# of the link share one clock net, so no lockup latch is needed, and a hold delay cell goes on the new
# link from the moved flop, as hold repair put on the other links of the chains.
proc scan_next {inst} {
    set loads [scan_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] > 1} {
        error "ECO: [$inst getName] feeds [llength $loads] scan inputs"
    }
    return [lindex $loads 0]
}

proc trace_chains {} {
    global scan_in_ports
    set block [ord::get_db_block]
    set chains {}
    foreach port $scan_in_ports {
        set head NULL
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set p2c [[$iterm getInst] findITerm p2c]
            if {$p2c ne "NULL" && [$p2c getNet] ne "NULL"} {
                set head $p2c
            }
        }
        if {$head eq "NULL"} {
            error "ECO: no pad drives the core from $port"
        }
        set loads [scan_loads [$head getNet]]
        if {[llength $loads] != 1} {
            error "ECO: $port feeds [llength $loads] scan inputs"
        }
        set chain {}
        set iterm [lindex $loads 0]
        while {$iterm ne ""} {
            set inst [$iterm getInst]
            lappend chain $inst
            if {[llength $chain] > 100000} {
                error "ECO: scan chain from $port does not end"
            }
            set iterm [scan_next $inst]
        }
        lappend chains $chain
    }
    return $chains
}

proc chain_flops {chain} {
    set flops {}
    foreach inst $chain {
        if {![string match scan_lockup_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc clock_net {inst} {
    foreach pin {CLK GATE_N GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return "$pin [[$iterm getNet] getName]"
        }
    }
    error "ECO: no clock net on [$inst getName]"
}

set balance_moves 0
for {set move 1} {$move <= 8} {incr move} {
    set chains [trace_chains]
    set lengths {}
    foreach chain $chains {
        lappend lengths [llength [chain_flops $chain]]
    }
    puts "ECO scan chains: [join $lengths /] flops"
    set order [lsort -integer -indices $lengths]
    set short [lindex $order 0]
    set long [lindex $order end]
    if {[lindex $lengths $long] - [lindex $lengths $short] <= 1} {
        break
    }
    # links of the shortest chain by clock net: a flop and the flop that it feeds, on one net
    set links {}
    set chain [lindex $chains $short]
    for {set index 0} {$index + 1 < [llength $chain]} {incr index} {
        set from [lindex $chain $index]
        set to [lindex $chain [expr {$index + 1}]]
        if {[string match scan_lockup_* [$from getName]] || [string match scan_lockup_* [$to getName]]} {
            continue
        }
        if {[clock_net $from] eq [clock_net $to]} {
            dict lappend links [clock_net $from] [list $from $to]
        }
    }
    # flops of the longest chain whose two neighbours share their clock net
    set best {}
    set best_distance inf
    set chain [lindex $chains $long]
    for {set index 1} {$index + 1 < [llength $chain]} {incr index} {
        set before [lindex $chain [expr {$index - 1}]]
        set flop [lindex $chain $index]
        set after [lindex $chain [expr {$index + 1}]]
        set net [clock_net $flop]
        if {![dict exists $links $net] || [string match scan_lockup_* [$flop getName]]
                || [clock_net $before] ne $net || [clock_net $after] ne $net} {
            continue
        }
        lassign [inst_center $flop] fx fy
        foreach link [dict get $links $net] {
            lassign [inst_center [lindex $link 0]] lx ly
            set distance [expr {abs($fx - $lx) + abs($fy - $ly)}]
            if {$distance < $best_distance} {
                set best [list $flop $after $link]
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "ECO: no flop of chain $long shares a clock net with a link of chain $short"
    }
    lassign $best flop after link
    lassign $link from to
    # out of the long chain: the next flop takes the moved flop's scan input
    set flop_in [$flop findITerm SCD]
    set after_in [scan_next $flop]
    set flop_in_net [$flop_in getNet]
    touch [$after_in getNet]
    $after_in disconnect
    $after_in connect $flop_in_net
    # into the short chain: the moved flop takes the link's scan input, and feeds the link's end
    set to_in [scan_next $from]
    set link_net [$to_in getNet]
    touch $flop_in_net
    $flop_in disconnect
    $flop_in connect $link_net
    touch $link_net
    $to_in disconnect
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] eco1_scan_hold_$move]
    set delay_net [odb::dbNet_create $block eco1_scan_hold_net_$move]
    [$delay findITerm A] connect [[$flop findITerm Q] getNet]
    [$delay findITerm X] connect $delay_net
    $to_in connect $delay_net
    lassign [inst_center $to] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    dict set new_cells eco1_scan_hold_$move $delay
    touch [[$flop findITerm Q] getNet]
    touch $delay_net
    incr balance_moves
    puts [format "ECO chain balance: %s moves from chain %d to chain %d between %s and %s, %.1f um away" \
        [$flop getName] $long $short [$from getName] [$to getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# DEAD GATES
# Gates, clock gates, buffers and diodes left driving nothing go, up their cones. Registers, macros,
# pads and held cells stay even when unread.
set dead 0
set sweep [dict keys $touched]
while {[llength $sweep] > 0} {
    set next {}
    foreach name $sweep {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || $net in $retired_nets} {
            continue
        }
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > 0} {
            continue
        }
        if {$driver ne "NULL"} {
            set master [$driver getMaster]
            set gate [string match *lgcp* [$master getName]]
            if {([$master isSequential] && !$gate) || [$master isBlock] || [$master isPad] || [$driver isDoNotTouch]
                    || ![string match sg13g2_* [$master getName]]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set driver NULL
                }
            }
            if {$driver eq "NULL"} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [[$iterm getNet] getName]
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            puts "ECO dead [$driver getName] ([$master getName])"
            lappend removed [$driver getName]
            retire_inst $driver
            incr dead
        }
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            puts "ECO dead [$diode getName] (diode)"
            lappend removed [$diode getName]
            retire_inst $diode
            incr dead
        }
        dict unset touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend retired_nets $net
    }
    set sweep $next
}
puts "ECO: [llength $eco_removed] cells removed by the patch, $dead dead cells swept, [dict size $new_cells] cells added"

# PLACEMENT
# Every start cell is locked, so legalisation moves only the new cells, into the sites that the removed
# cells left or any other free site nearby.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [dict values $new_cells] {
    lassign [inst_center $inst] x y
    puts [format "ECO placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "ECO moved $name"
    }
}
if {$moved > 0} {
    error "ECO: $moved start cells moved"
}

# ROUTING
# Only the touched nets lose their wires; the router keeps every other wire and reroutes these. A net
# left with one pin keeps no wire.
set routed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO single-pin net [$net getName] has no wire"
        continue
    }
    lappend routed $net
}
foreach net $routed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $eco_build/reports/6_eco1_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
        break
    }
    puts "ECO antenna round $round"
    detailed_route -output_drc $eco_build/reports/6_eco1_drc.rpt -verbose 1
}
check_antennas -report_file $eco_build/reports/6_eco1_antenna.rpt
foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        error "ECO: net [$net getName] is left without wires"
    }
}
puts "ECO: [llength $routed] nets routed again"

# FILL AND SUPPLIES
# The removed cells go now, and fill goes back into every empty site.
foreach inst $retired_insts {
    odb::dbInst_destroy $inst
}
foreach net $retired_nets {
    odb::dbNet_destroy $net
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $supply_nets {
    $net setDoNotTouch 1
}
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    error "ECO: $open_supply supply pins are on no net"
}

# CHANGE LIST
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
set channel [open $eco_build/reports/6_eco1_changes.txt w]
puts $channel "removed [llength $removed]"
foreach name $removed {
    puts $channel "  $name"
}
puts $channel "added [llength $added]"
foreach line $added {
    puts $channel "  $line"
}
puts $channel "rerouted [llength $routed]"
foreach net $routed {
    puts $channel "  [$net getName]"
}
puts $channel "scan chain repairs $chain_repairs"
close $channel
puts "ECO: [llength $removed] cells removed, [llength $added] added (fill included), [llength $routed] nets rerouted"

# DATABASE, DEF, NETLIST AND PARASITICS
# The same files as the final stage writes, in the ECO's build folder.
save_stage $eco_build/6_final.odb
write_def $eco_build/6_final.def
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [open $eco_build/6_final.die w]
puts $channel [format "%.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $channel
write_verilog $eco_build/views/$design.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/views/$design.spef
read_spef $eco_build/views/$design.spef

# TIMING WHERE THE CHANGE REACHES
# Every register whose cones changed and every cell the patch added, at both corners in this mode.
set endpoints {}
foreach {name pin token} $eco_connections {
    lappend endpoints [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
}
foreach name $eco_added {
    foreach pin {D RESET_B} {
        lappend endpoints [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
    }
}
set channel [open $eco_build/reports/6_eco1_timing.txt w]
foreach pin [concat {*}$endpoints] {
    foreach {kind scene} {max slow min fast} {
        set path [find_timing_paths -to $pin -path_delay $kind -scenes $scene]
        if {[llength $path] == 0} {
            puts $channel [format "%-60s %s %s unconstrained" [get_full_name $pin] $kind $scene]
            continue
        }
        puts $channel [format "%-60s %s %s slack %.3f ns" [get_full_name $pin] $kind $scene \
            [get_property [lindex $path 0] slack]]
    }
}
close $channel
puts [exec cat $eco_build/reports/6_eco1_timing.txt]
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco1_cell_*]] \
    -format full_clock_expanded > $eco_build/reports/6_eco1_new_cells.rpt
