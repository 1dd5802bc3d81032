source flow/load.tcl
source flow/report.tcl
load_stage $build_dir/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CELL AND MACRO AREA
set summary [cell_summary]
set cell_area 0.0
foreach kind {buffer tie gate flop latch logic} {
    set cell_area [expr {$cell_area + [lindex [dict get $summary $kind] 1]}]
}
set macro_area [lindex [dict get $summary macro] 1]

# Macro rows on the north and south edges, and columns between them on the west and east edges.
proc macro_size {kind index} {
    global sram_for
    set key [expr {[info exists sram_for($kind,$index)] ? "$kind,$index" : $kind}]
    set master [[ord::get_db] findMaster $sram_for($key)]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
set widest 0.0
set rows_height 0.0
foreach {row members} $macro_rows {
    set width 0.0
    set height 0.0
    foreach {kind index} $members {
        lassign [macro_size $kind $index] w h
        set width [expr {$width + $w}]
        set height [expr {max($height, $h)}]
    }
    set widest [expr {max($widest, $width)}]
    set rows_height [expr {$rows_height + $height}]
}

# A column is turned, so its macros' widths stack up the core.
set tallest 0.0
foreach {column members} $macro_columns {
    set length [expr {-$column_spacing}]
    foreach {kind index} $members {
        lassign [macro_size $kind $index] w h
        set length [expr {$length + $w + $column_spacing}]
    }
    set tallest [expr {max($tallest, $length)}]
}

# CORE SIDE
set side_utilization [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set side_rows [expr {$widest + $site_width}]   ;# one site for the east macro's snap to the site grid
set side_columns [expr {$tallest + $rows_height + 2 * $column_clearance + 2 * $row_height}]
set side $side_utilization
set binding "53% utilization"
if {$side_rows > $side} {
    set side $side_rows
    set binding "macro row width"
}
if {$side_columns > $side} {
    set side $side_columns
    set binding "macro column height with its clearances"
}
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "FLOORPLAN side for %.0f%% utilization %.1f um" [expr {100 * $core_utilization}] $side_utilization]
puts [format "FLOORPLAN side for the macro rows %.1f um (widest row %.2f um)" $side_rows $widest]
puts [format "FLOORPLAN side for the macro columns %.1f um (tallest column %.2f um, rows %.2f um)" $side_columns $tallest $rows_height]
puts "FLOORPLAN binding bound: $binding"

# Width in sites and height in rows, each the nearest to the side, so that starting utilization is 53%
# within the rounding to whole sites and rows; the die is square around them with the pad ring.
set core_width [expr {round($side / $site_width) * $site_width}]
set core_height [expr {round($side / $row_height) * $row_height}]
set inset [expr {$core_margin + $pad_depth + $bondpad_size + $sealring_offset}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $inset)}]

# DIE GOAL
# Where rounding up to the nearest site or row takes the die over the specification's goal, the core
# takes the site or row below, which the check's rounding band still holds.
set limits [open signoff/dfe_chip.limits.toml]
set text [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $text -> die_goal]} {
    error "no die_area_um2 goal in signoff/dfe_chip.limits.toml"
}
if {$die_side * $die_side > $die_goal} {
    if {$core_width > $side} {
        set core_width [expr {$core_width - $site_width}]
    }
    if {$core_height > $side} {
        set core_height [expr {$core_height - $row_height}]
    }
    set die_side [expr {ceil(max($core_width, $core_height) + 2 * $inset)}]
    puts [format "FLOORPLAN core rounded down to keep the die within %.0f um2" $die_goal]
}
if {$die_side * $die_side > $die_goal} {
    error [format "die %.0f um square is over the goal of %.0f um2" $die_side $die_goal]
}
set core_x [expr {round(($die_side - $core_width) / 2 / $track_pitch_x) * $track_pitch_x}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_side $die_side $core_width $core_height $core_x $core_y]
report_utilization floorplan

# TRACKS
# The platform's tracks miss the cells' grid; one pitch pair on every signal layer fits it.
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage $build_dir/2_2_floorplan.odb
