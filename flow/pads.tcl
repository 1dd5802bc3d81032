source flow/load.tcl
load_stage $build_dir/2_2_floorplan.odb
set block [ord::get_db_block]

# PAD INSTANCES
# A signal pad is the pad cell on the port's net; supply pads are handed out by master in name order.
proc pad_of_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad cell on port $port"
}

foreach supply [array names supply_pad_master] {
    set free($supply) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $supply_pad_master($supply)} {
            lappend free($supply) [$inst getName]
        }
    }
    set free($supply) [lsort -dictionary $free($supply)]
}

foreach side {north east south west} {
    set pads($side) {}
    foreach entry [set pads_$side] {
        if {[info exists free($entry)]} {
            if {[llength $free($entry)] == 0} {
                error "no $entry pad left for the $side side"
            }
            set free($entry) [lassign $free($entry) inst]
        } else {
            set inst [pad_of_port $entry]
        }
        lappend pads($side) $inst
    }
    puts "PADS $side: [llength $pads($side)]"
}
foreach supply [array names free] {
    if {[llength $free($supply)] > 0} {
        error "supply pads without a place: $free($supply)"
    }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# RING
set io_offset [expr {$bondpad_size + $sealring_offset}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Each side's pads go in as separate arguments, in ring order.
place_pads -row IO_NORTH {*}$pads(north)
place_pads -row IO_EAST {*}$pads(east)
place_pads -row IO_SOUTH {*}$pads(south)
place_pads -row IO_WEST {*}$pads(west)
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
global_connect

# BOND PADS
set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_cells
remove_io_rows

save_stage $build_dir/2_3_pads.odb
