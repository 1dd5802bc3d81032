source flow/config.tcl

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set_thread_count $threads

proc load_stage {odb} {
    read_db $odb
}

proc save_stage {odb} {
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}

# Splits {iterm x y} items along the longer side of their box until each group has at most size items
# and spans at most span database units.
proc split_groups {items size span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && max($width, $height) <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set left [expr {$count > $size ? $size * int(ceil($count / double($size) / 2)) : $count / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
        [split_groups [lrange $sorted $left end] $size $span]
}
