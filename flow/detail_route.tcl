source flow/load.tcl
source flow/report.tcl
source flow/clock_report.tcl
set stage_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $build_dir}]
load_stage $stage_dir/6_1_global.odb
set block [ord::get_db_block]

# CONSTRAINTS
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
file mkdir $stage_dir/reports

# DETAILED ROUTING
# Pins on Metal1 are reached from the signal layers; nothing routes above Metal5.
detailed_route -output_drc $stage_dir/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/reports/6_route_antenna.rpt

# Fill was placed before routing; the router may have added diodes since, so supplies are joined again.
global_connect
save_stage $stage_dir/6_route.odb

# REPORTS
estimate_parasitics -global_routing
report_corner_slack "after detailed route (global route parasitics)"
report_clock_tree "after detailed route"

# PICTURE
save_image -width 2000 $stage_dir/6_route.png
