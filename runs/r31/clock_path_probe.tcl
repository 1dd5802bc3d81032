# CLOCK PATH PROBE
# Latest core_clk register clock pins on a clock tree database and the clock path to the latest, at the
# slow corner on placement estimates. Run from a clone holding the build: ODB=build/dfe_chip/5_cts.odb
# openroad -exit runs/r31/clock_path_probe.tcl
source flow/load.tcl
source flow/clock_report.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/dfe_chip.sdc
source flow/rc.tcl
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
lassign [clock_sinks] regs srams
set list {}
foreach pin $regs {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF" || $a eq "-INF" || $a > 7.0} continue
  if {[lsearch [lmap c [get_property $pin clocks] {get_name $c}] core_clk] < 0} continue
  lappend list [list $a [get_full_name $pin]]
}
set list [lsort -real -decreasing -index 0 $list]
foreach item [lrange $list 0 9] { puts "LATEST $item" }
set worst [lindex $list 0 1]
puts "WORST $worst"
report_checks -to [get_pins [string map {/CLK /D} $worst]] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -scenes slow
