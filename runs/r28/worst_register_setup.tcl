# Probe behind the run record of R28: the worst setup paths at slow in func on the hand-off views that do not
# end on a scan lockup latch. Run from the project root: HANDOFF_CORNER=slow HANDOFF_MODE=func sta -no_splash -exit runs/r28/worst_register_setup.tcl
source flow/config.tcl
set handoff_dir $build_dir/handoff
foreach lib $libs(slow) { read_liberty $lib }
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_slow.spef
read_sdc $handoff_dir/${design}_func.sdc
set n 0
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    set ep [get_full_name [get_property $path endpoint]]
    if {[string match scan_lockup_* $ep]} continue
    puts [format "WORST setup %.3f ns at %s from %s" [get_property $path slack] $ep [get_full_name [get_property $path startpoint]]]
    if {[incr n] >= 3} break
}
