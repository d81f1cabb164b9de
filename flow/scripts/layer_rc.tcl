# Wire parasitics for estimation

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Clock wires are estimated on M5, where the tree is routed, in place of the platform's mean
# figure of about 51 ohm/um.
set_wire_rc -clock -layer M5
