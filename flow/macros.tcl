source flow/load.tcl
load_stage $build_dir/2_3_pads.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIND MACROS
# The delay line's two masters are unique; weight memories are told apart by name and their one index.
proc find_macro {kind index} {
    global sram_for macro_match
    set block [ord::get_db_block]
    set key [expr {[info exists sram_for($kind,$index)] ? "$kind,$index" : $kind}]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_for($key)} {
            continue
        }
        set name [$inst getName]
        if {$kind eq "dly"} {
            lappend found $inst
            continue
        }
        if {![regexp $macro_match($kind) $name]} {
            continue
        }
        set numbers [lsort -unique [regexp -all -inline {[0-9]+} [regsub -all {RM_IHPSG13[^.]*} $name ""]]]
        if {$numbers eq [list $index]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $kind $index: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set middle [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0) / 2}] $site_width]}]

foreach {row members} $macro_rows {
    set insts($row) {}
    set height($row) 0.0
    foreach {kind index} $members {
        set inst [find_macro $kind $index]
        lappend insts($row) $inst
        set master [$inst getMaster]
        set height($row) [expr {max($height($row), double([$master getHeight]) / $dbu)}]
    }
}

# ROW HEIGHTS
# North and south rows sit on the core edges; the middle pair sits back to back between the two channels.
set channels [expr {$core_y1 - $core_y0 - $height(north) - $height(middle) - $height(lower) - $height(south)}]
set row_y(north) [expr {$core_y0 + [snap [expr {$core_y1 - $height(north) - $core_y0}] $row_height]}]
set row_y(south) $core_y0
set row_y(middle) [expr {$core_y0 + [snap [expr {$row_y(north) - $channels * $north_share - $height(middle) - $core_y0}] $row_height]}]
# The middle and lower rows face away from each other, 2 um apart: abutted, the SRAMs' edge shapes
# broke Metal2 and Metal4 spacing (M2.b, M4.a, M4.b) along the whole seam.
set row_y(lower) [expr {$row_y(middle) - $height(lower) - 2.0}]
puts [format "MACROS channels: north %.1f um, south %.1f um" \
    [expr {$row_y(north) - $row_y(middle) - $height(middle)}] [expr {$row_y(lower) - $core_y0 - $height(south)}]]

# PLACE
# North and south rows abut at the core's middle. The middle and lower rows are split to the core's west and
# east edges, so that the nets between the two channels cross at the centre instead of detouring to the ends.
set split_rows {middle lower}
foreach {row members} $macro_rows {
    set first [lindex $insts($row) 0]
    set x [expr {$middle - double([[$first getMaster] getWidth]) / $dbu}]
    foreach inst $insts($row) {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        if {$row in $split_rows} {
            if {$inst eq $first} {
                set x $core_x0
            } else {
                set x [expr {$core_x0 + [snap [expr {$core_x1 - $width - $core_x0}] $site_width]}]
            }
        }
        place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $macro_orient($row) -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "MACRO %-40s %-34s %s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        set x [expr {$x + $width}]
    }
}

# CENTRE GAP
# No cells in the gap between the middle row's macros: its Metal2 and Metal4 tracks are kept for the crossing nets.
set west_box [[lindex $insts(middle) 0] getBBox]
set east_box [[lindex $insts(middle) 1] getBBox]
set gap [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
if {$gap < $macro_gap} {
    error [format "centre gap %.1f um is narrower than %.1f um" $gap $macro_gap]
}
odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
puts [format "MACROS centre gap %.1f um, placement blockage over it" $gap]

# HALOS
# Rows under the macros and within the halo are cut, so no cell lands there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The rows left in the centre gap go too: their Metal1 rails would bring via stacks from every
# TopMetal1 strap across the gap's Metal2 and Metal4 tracks.
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] &&
        [$box yMin] < [$west_box yMax] && [$box yMax] > [$west_box yMin]} {
        odb::dbRow_destroy $row
        incr gap_rows
    }
}
puts "MACROS $gap_rows row segments removed from the centre gap"

save_stage $build_dir/2_4_macros.odb
