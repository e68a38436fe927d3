source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops drop analysis on
# the straps there (PSM-0021), so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the clock tree is routed on M4 and above, so its wires are estimated on M5
# rather than by the platform's value of 51 ohm/um
set_wire_rc -clock -layer M5
