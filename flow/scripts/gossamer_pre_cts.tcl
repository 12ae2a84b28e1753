# Top clock tree preparation

# Take the memory clocks off the tree
source $::env(PROJECT_ROOT)/flow/scripts/pre_cts.tcl

# Estimate the clock wires on M5 (19 ohm/um) rather than at the platform's 51 ohm/um. On the top's placement this
# brought the register arrivals from 518-657 ps to 472-558 ps at the slow corner.
set_wire_rc -clock -layer M5
