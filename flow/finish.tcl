set finish_step [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "final"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dfe_chip.sdc"}]
set ::clock_tree_built 1

if {$finish_step eq "liberty"} {
    # TIMING VIEW
    # One corner a session: with both loaded, the fast view takes the slow clock-to-output.
    source flow/config.tcl
    set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]
    set corner $::env(FINISH_CORNER)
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
    read_db $stage_dir/6_final.odb
    read_sdc $sdc_file
    read_spef $stage_dir/views/$design.spef
    write_timing_model -library_name ${design}_$corner $stage_dir/views/${design}_$corner.lib
    exit
}

source flow/load.tcl
source flow/clock_report.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]
load_stage $stage_dir/6_eco_hold.odb
set block [ord::get_db_block]
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# DATABASE AND DEF
save_stage $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [open $stage_dir/6_final.die w]
puts $channel [format "%.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $channel

# HAND-OFF VIEWS
file mkdir $stage_dir/views
write_verilog $stage_dir/views/$design.v
write_verilog -include_pwr_gnd $stage_dir/views/${design}_power.v
write_abstract_lef -bloat_occupied_layers $stage_dir/views/$design.lef
write_sdc $stage_dir/views/$design.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/views/$design.spef
read_spef $stage_dir/views/$design.spef
report_corner_slack "final, extracted"
report_clock_tree "final"
report_clock_nets
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
    > $stage_dir/reports/6_final_drv_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/reports/6_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/reports/6_final_hold_fast.rpt
