# WIRE ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and up, so their estimate follows M5 rather than the platform's average, which
# is more than twice as resistive and inflates the tree.
set_wire_rc -clock -layer M5

# The technology gives M8 and M9 no resistance; the values come from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
