source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are estimated as M5 wire, where the tree is routed, in place of
# the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5
