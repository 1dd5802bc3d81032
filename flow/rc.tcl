# WIRE PARASITICS
# The platform's values, with Metal5 capacitance from this chip's extraction: a fit over 21,629 routed
# nets of run R12 gave 0.176 fF/um on Metal5 against the platform's 0.086, and within 15% on Metal2 to
# Metal4. Long nets run on Metal5, and at the platform's value their slew and load were read at half.
source $platform_dir/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.76E-04
