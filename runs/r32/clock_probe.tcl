# CLOCK ARRIVAL PROBE
# Latest and earliest clock arrival over every register and SRAM clock pin, one corner and mode a session.
# Run from R32's clone: CORNER=slow MODE=shift ODB=build/dfe_chip/6_eco_timing.odb SPEF=build/dfe_chip/6_eco_timing.spef
# openroad -exit runs/r32/clock_probe.tcl
source flow/config.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs { read_lef $lef }
define_corners $corner
foreach lib $libs($corner) { read_liberty -corner $corner $lib }
set_thread_count 4
read_db $::env(ODB)
source flow/report.tcl
source flow/clock_report.tcl
source flow/rc.tcl
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/dfe_chip.sdc
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set clk [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
# clock arrivals over every register and SRAM pin
sta::worst_slack_cmd max
lassign [clock_sinks] registers srams
foreach c [concat $clk [expr {$mode eq "func" ? "smp_clk" : ""}] tck] {
  set times {}
  set late ""; set early ""
  foreach pin [concat $registers $srams] {
    set t [clock_arrival $pin $c $corner]
    if {$t ne ""} {
      lappend times $t
      if {$late eq "" || $t > [lindex $late 0]} {set late [list $t [get_full_name $pin]]}
      if {$early eq "" || $t < [lindex $early 0]} {set early [list $t [get_full_name $pin]]}
    }
  }
  if {[llength $times]} {
    puts [format "CLK %s %s %s: %d sinks, latest %.3f (%s), earliest %.3f (%s), skew %.3f" $corner $mode $c [llength $times] [lindex $late 0] [lindex $late 1] [lindex $early 0] [lindex $early 1] [expr {[lindex $late 0]-[lindex $early 0]}]]
  }
}
