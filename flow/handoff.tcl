set handoff_step $::env(HANDOFF_STEP)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dfe_chip.sdc"}]
set ::clock_tree_built 1

if {$handoff_step eq "liberty"} {
    # TIMING MODEL
    # One corner a session: with several loaded, the fast model takes the slow clock-to-output and hides
    # hold misses.
    source flow/config.tcl
    set handoff_dir $build_dir/handoff
    set corner $::env(HANDOFF_CORNER)
    # The flow times slow and fast only, so the typical Liberty is listed here.
    set libs(typ) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $sram_masters {
        lappend libs(typ) $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
    lappend libs(typ) $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $io_lef
    read_lef $bondpad_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    set_thread_count $threads
    read_db $build_dir/6_final.odb

    # CONSTRAINTS
    # The func SDC as handed off, less the board's driver on the clock pins. write_timing_model adds that
    # driver's delay (0.13 ns at slow) into every arc, and the integrator's timing adds its own again.
    set channel [open $handoff_dir/${design}_func.sdc]
    set sdc_text [read $channel]
    close $channel
    set clock_ports {}
    foreach {match port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} $sdc_text] {
        lappend clock_ports $port
    }
    set model_sdc $build_dir/views/${design}_model_$corner.sdc
    set channel [open $model_sdc w]
    foreach line [split $sdc_text "\n"] {
        if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line match port] && $port in $clock_ports} {
            continue
        }
        puts $channel $line
    }
    close $channel
    read_sdc $model_sdc
    read_spef $handoff_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
    exit
}

source flow/load.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/6_final.odb

if {$handoff_step eq "sdc"} {
    # CONSTRAINTS BY MODE
    # With clock_tree_built set, the SDC propagates every clock, as the final database was timed.
    set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
    read_sdc $sdc_file
    write_sdc $handoff_dir/${design}_$::SIGNOFF_MODE.sdc
    exit
}

if {$handoff_step eq "spef"} {
    # PARASITICS
    # Sign-off extracts slow and fast with the capacitance at 1.12 and 0.88 times nominal. Each corner gets
    # a session of its own, because adjust_rc after a second extraction scales from the first one's factor.
    set corner $::env(HANDOFF_CORNER)
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $handoff_dir/${design}_$corner.spef
    exit
}

# NETLISTS
# Fill, pad fillers, corners and bond pads have no function and leave the timing netlist; the LVS netlist
# keeps every cell with its supplies.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_lvs.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
