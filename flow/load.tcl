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
