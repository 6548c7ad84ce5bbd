# Wire values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives the power layers no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock trunks and branches run on M6 and M7 only
set_wire_rc -clock -layers {M6 M7}
