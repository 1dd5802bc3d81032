# Standard-cell power of a placed or clock-tree database on placement parasitics, for judging a change
# before routing. The activity is the gate-level activity of the same netlist for one bench workload.
source flow/config.tcl

set database $::env(ESTIMATE_DB)
set activity $::env(ESTIMATE_ACTIVITY)
set table_file $::env(ESTIMATE_TABLE)
foreach path [list $database $activity] {
    if {![file exists $path]} {
        error "POWER ESTIMATE FAIL: missing $path"
    }
}

# VIEWS
# The typical corner, as in the sign-off power figure
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $stdcell_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $database
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# BOARD
set_load -pin_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# ACTIVITY
namespace eval ::so {}
source $activity

# INSTANCE POWER
set stdcell_names {}
foreach cell [get_lib_cells -quiet sg13g2_stdcell_typ_1p20V_25C/*] {
    dict set stdcell_names [get_name $cell] 1
}
set groups {clock_buffers 0.0 clock_gates 0.0 flops 0.0 other 0.0}
set total 0.0
set table [open $table_file w]
puts $table "instance\tcell\tgroup\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![dict exists $stdcell_names $cell]} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[regexp {^sg13g2_s?lgcp} $cell]} {
        set group clock_gates
    } elseif {[regexp {^sg13g2_(s?dfr|dll)} $cell]} {
        set group flops
    } elseif {[regexp {^clock_(tree|delay)_|^clkbuf|^clkload} $name]} {
        set group clock_buffers
    } else {
        set group other
    }
    dict set groups $group [expr {[dict get $groups $group] + $power}]
    set total [expr {$total + $power}]
    puts $table "$name\t$cell\t$group\t$power"
}
close $table
foreach {group power} $groups {
    puts [format "ESTIMATE %s %.3f mW" $group [expr {$power * 1e3}]]
}
puts [format "ESTIMATE standard-cell %.3f mW" [expr {$total * 1e3}]]
