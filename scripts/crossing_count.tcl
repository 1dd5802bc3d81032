read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MIDDLE BAND
# Macros that touch neither the north nor the south core edge form the band between the channels.
set band_low 1e12
set band_high -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin] + 10 * $dbu && [$box yMax] < [$core yMax] - 10 * $dbu && [$box getDX] > [$box getDY]} {
        set band_low [expr {min($band_low, [$box yMin])}]
        set band_high [expr {max($band_high, [$box yMax])}]
    }
}
if {$band_low > $band_high} {
    puts "CROSSING no macro row lies between the channels: 0 nets cross"
    exit
}
puts [format "CROSSING band from %.1f to %.1f um" [expr {$band_low / $dbu}] [expr {$band_high / $dbu}]]

proc side {iterm} {
    global band_low band_high
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] ok x y
    } else {
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    expr {$y > $band_high ? "north" : ($y < $band_low ? "south" : "band")}
}

# Unit of a driver: the hierarchy of the nearest named register or macro behind it.
proc unit_of {inst depth} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_core\.(g_[a-z_]+\[[0-9]+\]\.u_[a-z_]+|u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_core\.(g_[a-z_]+\[[0-9]+\])\.} $name -> unit]} {
        return "$unit (core)"
    }
    if {[regexp {^u_core\.[a-z_]+} $name]} {
        return "core"
    }
    if {[regexp {^(u_pad_[a-z]+|u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    if {$depth > 6} {
        return "unnamed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set unit [unit_of [$driver getInst] [expr {$depth + 1}]]
                    if {$unit ne "unnamed"} {
                        return $unit
                    }
                }
            }
        }
    }
    return "unnamed"
}

# COUNT
set total 0
array set count {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set sides {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set from [side $iterm]
        } else {
            lappend sides [side $iterm]
        }
    }
    if {$driver eq "" || $from eq "band"} {
        continue
    }
    set to [expr {$from eq "north" ? "south" : "north"}]
    if {$to ni $sides} {
        continue
    }
    incr total
    set key "[unit_of [$driver getInst] 0] $from to $to"
    if {[info exists count($key)]} {
        incr count($key)
    } else {
        set count($key) 1
    }
}
foreach key [lsort [array names count]] {
    puts [format "CROSSING %5d  %s" $count($key) $key]
}
puts "CROSSING total $total nets"
