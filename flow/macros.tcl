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

set placed {}
# ROWS
# The north and south rows abut at the middle of their core edges, pins facing the centre.
foreach {row members} $macro_rows {
    set insts {}
    set width 0.0
    set height 0.0
    foreach {kind index} $members {
        set inst [find_macro $kind $index]
        lappend insts $inst
        set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {max($height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
    set x [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0 - $width) / 2}] $site_width]}]
    set y [expr {$row eq "north" ? $core_y0 + [snap [expr {$core_y1 - $height - $core_y0}] $row_height] : $core_y0}]
    set row_edge($row) [expr {$row eq "north" ? $y : $y + $height}]
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient($row) -exact
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
        lappend placed $inst
    }
}

# COLUMNS
# Each column is centred between the rows, its first macro on top, on its own core edge.
foreach {column members} $macro_columns {
    set insts {}
    set length [expr {-$column_spacing}]
    set depth 0.0
    foreach {kind index} $members {
        set inst [find_macro $kind $index]
        lappend insts $inst
        set length [expr {$length + double([[$inst getMaster] getWidth]) / $dbu + $column_spacing}]
        set depth [expr {max($depth, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
    set clearance [expr {($row_edge(north) - $row_edge(south) - $length) / 2}]
    if {$clearance < $column_clearance} {
        error [format "column %s leaves %.1f um to the rows, less than %.1f um" $column $clearance $column_clearance]
    }
    set top [expr {$row_edge(north) - $clearance}]
    foreach inst $insts {
        set width [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set x [expr {$column eq "west" ? $core_x0 : $core_x0 + [snap [expr {$core_x1 - $width - $core_x0}] $site_width]}]
        set y [expr {$core_y0 + [snap [expr {$top - $height - $core_y0}] $row_height]}]
        # place_macro takes the mirrored turns for unturned shapes, so the columns are placed by odb
        $inst setOrient $macro_orient($column)
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set top [expr {$y - $column_spacing}]
        lappend placed $inst
    }
}

foreach inst $placed {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "MACRO %-40s %-34s %s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# HALOS
# Rows under the macros and within the halo are cut, so no cell lands there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage $build_dir/2_4_macros.odb
