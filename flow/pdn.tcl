source flow/load.tcl
load_stage $build_dir/2_4_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect skips dont_touch cells (the dly_fixed chains), so they are released around it.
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

# Every supply pin of every cell, macro and pad must be on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins unconnected"
}
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring joins the five VDD and five VSS core pads. TopMetal2 runs east to west, so its ring sides
# and straps are the long parallel lines that TM2.bR spaces.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAMs' supply pins run across their short side on Metal4. In the rows, Metal5 straps cross them
# and rise to TopMetal1; in the turned columns they run east to west, so TopMetal1 straps cross them.
# No halo: pdngen clears the core grid's shapes of a macro grid's layers within the halo, which took the
# inner ring beside the columns and the via stacks of the first row above the south macros.
set halo {0 0 0 0}
define_pdn_grid -name sram_row_grid -macro -cells $sram_masters -orient {R0 MX} \
    -voltage_domains CORE -halo $halo -grid_over_boundary
add_pdn_stripe -grid sram_row_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_row_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_row_grid -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_column_grid -macro -cells $sram_masters -orient {R90 MXR90} \
    -voltage_domains CORE -halo $halo -grid_over_boundary
add_pdn_stripe -grid sram_column_grid -layer TopMetal1 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_column_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_column_grid -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# TM2.bR: a TopMetal2 line over 5 um wide keeps 5 um from a neighbour that runs beside it for over 50 um.
set lines {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set misses 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
        lassign [lindex $lines $j] bx0 by0 bx1 by1
        if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
            continue
        }
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        # side by side in y with a run along x, or in x with a run along y
        if {$overlap_x > $run && $overlap_y < 0 && -$overlap_y < $wide} {
            incr misses
        } elseif {$overlap_y > $run && $overlap_x < 0 && -$overlap_x < $wide} {
            incr misses
        }
    }
}
puts "TM2.bR: [llength $lines] TopMetal2 shapes, $misses pairs closer than 5 um"
if {$misses > 0} {
    error "TM2.bR spacing missed"
}

save_stage $build_dir/3_pdn.odb
