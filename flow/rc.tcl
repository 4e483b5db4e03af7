# Wire parasitics

source $platform_dir/setRC.tcl

# Give the power layers a resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
