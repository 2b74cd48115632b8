source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# Nets between clock buffers are estimated at the trunk's figure extracted on
# run R (21 trunk nets over 20 um, 3,223 um in all): 15.1 ohm/um with the
# via stacks at both ends, and 0.123 fF/um. The extraction rules give M6 and
# M7 their minimum-width resistance whatever the width, so the trunk's wide
# rule lowers the coupling but not the resistance. A net into register clock
# pins, a walker's clock pin among them, takes the signal wire's figure.
set_wire_rc -clock -resistance 15.1e-3 -capacitance 0.123
