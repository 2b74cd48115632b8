source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, an average over the thin layers. The tree runs on the upper layers, so
# it is estimated as M5 (19 ohm/um), which keeps the builder from adding buffers that the routed tree does not need.
set_wire_rc -clock -layer M5
