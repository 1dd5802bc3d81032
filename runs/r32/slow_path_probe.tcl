# SLOW SETUP PATH PROBE
# Setup at slow on the hold ECO stage's routed database with that stage's sign-off-capacitance SPEF. Run from
# R32's clone: SIGNOFF_MODE=func ODB=build/dfe_chip/6_eco_hold_routed.odb SPEF=build/dfe_chip/6_eco_hold_slow_func.spef
# openroad -exit runs/r32/slow_path_probe.tcl
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $sram_lefs { read_lef $lef }
define_corners slow
foreach lib $libs(slow) { read_liberty -corner slow $lib }
set_thread_count 4
read_db $::env(ODB)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/dfe_chip.sdc
read_spef $::env(SPEF)
puts "WORST [sta::worst_slack_cmd max]"
report_checks -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -slack_max 0 -format full_clock_expanded -fields {fanout cap slew} -group_path_count 2
