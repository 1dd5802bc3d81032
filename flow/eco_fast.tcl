source flow/config.tcl

# HOLD AT THE FAST CORNER, ONE MODE A SESSION
# This session loads the fast corner alone, as signoff times it, in the mode that FAST_MODE names (func
# when unset), on the routed database that FAST_DB names, and writes to FAST_REPAIRS each endpoint whose
# hold slack is under FAST_MARGIN (ns), with its slack, for the hold ECO stage to pad. FAST_CLOCKS names
# the endpoint clocks that count (smp_clk when unset; "all" for every clock).
# Two uses in the hold ECO stage:
# - before its repair, func with smp_clk alone: the hold ECO stage repairs in shift mode, whose case
#   analysis holds smp_frame, so the sample port's own inputs in func go unrepaired there; the second ECO
#   stage repairs func with both corners loaded, where the sample clock mux's test input takes the slow
#   corner's latency at the fast one too, so those inputs are judged here with the fast corner alone.
# - after its routing, every mode and every clock: the stage's full reroute can take a repaired path
#   below the repair's margin.
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners fast
foreach lib $libs(fast) {
    read_liberty -corner fast $lib
}
set_thread_count $threads
read_db $::env(FAST_DB)

set ::SIGNOFF_MODE [expr {[info exists ::env(FAST_MODE)] ? $::env(FAST_MODE) : "func"}]
set clocks [expr {[info exists ::env(FAST_CLOCKS)] ? $::env(FAST_CLOCKS) : "smp_clk"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file

# Sign-off extracts its fast corner at 0.88 times the nominal capacitance.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
set spef [file rootname $::env(FAST_REPAIRS)].spef
write_spef $spef
read_spef $spef

set margin $::env(FAST_MARGIN)
set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    # Before the repair only the sample clock's endpoints count: the shift repair times the core clock's
    # SRAM and data paths as func does, and the second ECO stage's func repair is off only where the
    # sample clock mux mixes corners.
    if {$clocks ne "all" && ($clock eq "" || [lsearch -exact $clocks [get_name $clock]] < 0)} {
        continue
    }
    lappend ends [list [get_full_name $pin] $slack]
}
puts [format "FAST %s hold WNS %.3f ns, %d endpoints of clocks %s under %.3f ns" $::SIGNOFF_MODE $worst \
    [llength $ends] $clocks $margin]
foreach item $ends {
    puts "  [join $item {  }]"
}
set out [open $::env(FAST_REPAIRS) w]
puts $out [list set fast_ends $ends]
puts $out [list set fast_hold_wns $worst]
close $out
