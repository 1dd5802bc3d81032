set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dfe_chip.sdc"}]
set ::clock_tree_built 1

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

# NETLIST
# The project's checks read this netlist and the SPEF below; the hand-off views are written in stages of
# their own.
file mkdir $stage_dir/views
write_verilog $stage_dir/views/$design.v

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
