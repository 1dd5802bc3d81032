source flow/load.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 0
read_sdc constraints/dfe_chip.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# POWER BY AREA
# A placed database has no activity, so each cell draws in proportion to its area (about the full load
# over the cell area) and each SRAM 1.5 mW. Only comparisons between grids mean anything.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] in {CORE_SPACER COVER}} continue
    if {[$master isBlock]} { psm::set_inst_power $inst [sta::cmd_scene] 1.5e-3; continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$area * 5e-8}]
}

set net [$block findNet VDD]
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 1.08 }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# SOURCES
# The VDD bond pads feed the net, as in signoff's own analysis.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] { odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE }
    odb::dbBPin_destroy $pin
} }
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set sources 0
foreach inst [$block getInsts] {
    if {![string match bondpad* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            set box [$inst getBBox]
            odb::dbBox_create $pin [$tech findLayer TopMetal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr sources
        }
    }
}
puts "IR PROBE $sources VDD bond pads as sources"
if {$sources == 0} {
    error "no VDD bond pad found"
}
$pin setPlacementStatus FIRM
analyze_power_grid -net VDD -voltage_file $::env(PROBE_OUT)
