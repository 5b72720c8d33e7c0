# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed
# The platform's clock figure is 51 ohm/um against 19 on M5, which inflates the insertion delay the tree builder aims at.
set_wire_rc -clock -layer M5
