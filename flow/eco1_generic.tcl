yosys -import
source flow/config.tcl

# Generic gates of the RTL in RTL_FILES, written to ECO_GENERIC: synthesis up to technology mapping,
# with the synthesis script's own steps and register names. ABC restructures the whole chip after this
# point, so registers are compared here, where a small RTL change leaves the rest of the netlist alone.
foreach lib $libs(slow) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design
setattr -set keep 1 */t:sg13g2_IOPad*
synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast -purge
splitnets
yosys rename -wire t:\$_*DFF*
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_GENERIC)
