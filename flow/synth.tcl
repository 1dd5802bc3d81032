yosys -import
source flow/config.tcl
set netlist $build_dir/1_synth.v
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/objects

# KIT CELLS
# Standard cells, SRAMs and pads stay black boxes; the RTL instantiates them inside wrappers.
foreach lib $libs(slow) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Pads stay even where a port is unused; the supply pads carry keep in the RTL already.
setattr -set keep 1 */t:sg13g2_IOPad*

# COARSE
synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast -purge
splitnets
yosys rename -wire t:\$_*DFF*

# CLOCK GATES
# The wrappers' own gates exist before clockgate runs; their SCE net is the scan enable.
set wrapper_gates [tee -q -s result.string select -list t:$clock_gate_cell]
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE
set scan_enable [tee -q -s result.string select -list $design/t:$clock_gate_cell %ci1:+\[SCE\] $design/w:* %i]
set scan_enable [string map [list "$design/" ""] [string trim $scan_enable]]
if {[llength $scan_enable] == 1 && [llength $wrapper_gates] > 0} {
    # Leaf gates must pass the clock in scan shift, so their SCE joins the wrappers' scan enable.
    yosys cd $design
    set leaf_count 0
    foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
        set gate [string map [list "$design/" ""] $gate]
        if {"$design/$gate" in $wrapper_gates} {
            continue
        }
        connect -port $gate SCE $scan_enable
        incr leaf_count
    }
    yosys cd ..
    log "Leaf clock gates on scan enable $scan_enable: $leaf_count"
} else {
    log -warning "scan enable net not found (candidates: $scan_enable); leaf gate SCE stays tied low for the scan step"
}

# FLIP-FLOPS
set std_lib [lindex $libs(slow) 0]
set dont_use_args {}
foreach cell [concat $dont_use_cells $synth_dont_use_cells] {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $std_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraint_file $build_dir/objects/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver_cell"
puts $constraint "set_load $abc_load_ff"
close $constraint
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $std_lib {*}$dont_use_args \
    -constr $constraint_file -D $abc_period_ps

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $std_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
