source flow/config.tcl
set handoff_dir $build_dir/handoff

# ABSTRACT
read_lef $tech_lef
read_lef $handoff_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$design.lef holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pad_side [expr {round($bondpad_size * $dbu)}]

# BOND PADS
# Each pin has one TopMetal2 bond pad for every pad of its name in the ring.
set expected {}
foreach name [concat $pads_north $pads_east $pads_south $pads_west] {
    dict incr expected $name
}
set found {}
foreach mterm [$master getMTerms] {
    dict set found [$mterm getName] 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] == $pad_side && [$box getDY] == $pad_side} {
                dict incr found [$mterm getName]
            }
        }
    }
}
foreach name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : "no pin"}]
    if {$have ne $want} {
        error "pin $name of $design.lef: $have bond pads where the ring has $want"
    }
}

# BLOCKAGES
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
foreach layer [concat $signal_layers TopMetal1 TopMetal2] {
    if {$layer ni $blocked} {
        error "$design.lef has no blockage on $layer"
    }
}
puts [format "HANDOFF LEF %s %.1f x %.1f um, %d pins on %d bond pads, blockages on %s" $design \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [dict size $found] [tcl::mathop::+ {*}[dict values $found]] [join $blocked " "]]

# TIMING MODELS
# Each model's bit pins are the abstract's pins.
foreach corner {slow typ fast} {
    read_liberty $handoff_dir/${design}_$corner.lib
    set model_pins {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells ${design}_$corner/$design]] {
        if {![$pin is_bus]} {
            lappend model_pins [get_name $pin]
        }
    }
    if {[lsort $model_pins] ne [lsort [dict keys $found]]} {
        error "${design}_$corner.lib has pins [lsort $model_pins]"
    }
    puts "HANDOFF Liberty ${design}_$corner: [llength $model_pins] pins, as in the LEF"
}

# LVS NETLIST
# Every cell of the layout with its supplies: each supply pin is on a net. The netlist is linked against the
# LEF alone, because Liberty cells have no supply pins and the reader would drop those connections.
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $handoff_dir/${design}_lvs.v
link_design $design
set block [ord::get_db_block]
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts "HANDOFF LVS netlist [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $open_supply supply pins on no net"
if {$open_supply > 0} {
    error "${design}_lvs.v leaves $open_supply supply pins on no net"
}
