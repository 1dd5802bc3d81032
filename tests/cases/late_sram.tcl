source flow/load.tcl
load_stage $::env(CLOCK_TEST_DB)
set block [ord::get_db_block]

# LATE SRAM CLOCK
# Four delay cells, about 3 ns at the slow corner, go between the tree and A_CLK of the first SRAM by name.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] == 0} {
    error "no SRAM with an A_CLK pin in $::env(CLOCK_TEST_DB)"
}
set pin_name [lindex [lsort $macros] 0]/A_CLK
set iterm [$block findITerm $pin_name]
lassign [$iterm getAvgXY] found x y
set dbu [$block getDbUnitsPerMicron]
foreach step {1 2 3 4} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name late_sram_delay_$step -net_name late_sram_net_$step
}
write_db $::env(CLOCK_TEST_OUT)
set channel [open $::env(CLOCK_TEST_OUT).pin w]
puts $channel [get_full_name [get_pins $pin_name]]
close $channel
puts "LATE SRAM $pin_name behind 4 sg13g2_dlygate4sd3_1"
