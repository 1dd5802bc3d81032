# CLOCK SLEW PROBE
# Run from a clone holding the final database: openroad -exit runs/r30/clock_slew_probe.tcl. The resize is
# a what-if on the routed wires, not an ECO.
source flow/config.tcl
foreach lef [list $tech_lef $cell_lef $io_lef $bondpad_lef {*}$sram_lefs] { read_lef $lef }
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach m $sram_masters { read_liberty $kit_dir/sg13g2_sram/lib/${m}_typ_1p20V_25C.lib }
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db build/dfe_chip/6_final.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/dfe_chip.sdc
read_spef build/dfe_chip/handoff/dfe_chip_typ.spef
set pin [get_pins {u_core.u_mbist.dp_q[114]$_DFFE_PP_/CLK}]
puts "PROBE before [format %.1f [expr {[get_property $pin slew_max]*1e12}]] ps"
replace_cell clock_tree_46819021 sg13g2_buf_4
puts "PROBE buf_4 [format %.1f [expr {[get_property $pin slew_max]*1e12}]] ps"
