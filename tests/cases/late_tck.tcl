source flow/load.tcl
load_stage $::env(CLOCK_TEST_DB)
set block [ord::get_db_block]

# LATE TCK TREE
# Eight delay cells, about 6 ns at the slow corner, go between the tck pad and every load of its net, so the
# whole tck tree arrives late and its skew is unchanged.
set pad [$block findInst u_pad_tck]
if {$pad eq "NULL"} {
    error "no pad u_pad_tck in $::env(CLOCK_TEST_DB)"
}
lassign [[$pad findITerm p2c] getAvgXY] found x y
set dbu [$block getDbUnitsPerMicron]
foreach step {1 2 3 4 5 6 7 8} {
    set loads {}
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] == 0} {
        error "the tck pad drives nothing in $::env(CLOCK_TEST_DB)"
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name late_tck_delay_$step -net_name late_tck_net_$step
}
write_db $::env(CLOCK_TEST_OUT)
puts "LATE TCK [[[$pad findITerm p2c] getNet] getName] behind 8 sg13g2_dlygate4sd3_1"
