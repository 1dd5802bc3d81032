# REBUFFER CHAINS
# repair_timing strings buffers in series on one net, each driving only the next, which adds delay on
# the path that it repairs. A chain member is a buffer that the given
# repair added (its name is not in `before`), with a single load, and whose load or driver is another such
# buffer. The chains' members are returned; the caller removes them with remove_buffers, never with an
# empty list, which strips every buffer of the chip.
proc rebuffer_chain_members {before} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
                && ![$inst isDoNotTouch]} {
            dict set added $name $inst
        }
    }
    set members {}
    dict for {name inst} $added {
        set output [$inst findITerm X]
        set input [$inst findITerm A]
        if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
            continue
        }
        set chained [dict exists $added [[lindex $loads 0] getName]]
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
                set driver_inst [$iterm getInst]
                # the driver counts only if this buffer is its single load
                set driver_loads 0
                foreach other [[$input getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        incr driver_loads
                    }
                }
                if {$driver_loads == 1} {
                    set chained 1
                }
            }
        }
        if {$chained} {
            lappend members $name
        }
    }
    return $members
}
