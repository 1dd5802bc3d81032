source flow/config.tcl
set handoff_dir $build_dir/handoff
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# KIT LIBERTY
foreach lib $libs($corner) {
    read_liberty $lib
}

# HAND-OFF VIEWS
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef
read_sdc $handoff_dir/${design}_$mode.sdc

# ANNOTATION
# The nets from the ports to the pads' outside pins lie on the bond pads alone and have no wire to extract.
# Any other driver without parasitics means a SPEF that does not fit the netlist.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+/\S+)$} $line match pin] && ![string match u_pad_*/pad $pin] && [incr unannotated] <= 10} {
        puts "HANDOFF no parasitics on $pin"
    }
}
if {$unannotated > 0 || ![regexp {Found 0 partially} $annotation]} {
    error "${design}_$corner.spef leaves $unannotated drivers of the netlist without parasitics"
}

# SLACK
# The endpoint is read before the slack, since a later search frees the path that find_timing_paths returns.
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "HANDOFF %s %s worst %s %.3f ns, total negative %.3f ns, at %s" $corner $mode $check \
        [expr {[sta::worst_slack_cmd $delay] * 1e9}] [expr {[sta::total_negative_slack_cmd $delay] * 1e9}] $endpoint]
}
