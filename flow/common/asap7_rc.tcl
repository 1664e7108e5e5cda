# Wire parasitics for placement estimates
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock estimate is 51 ohm/um; the tree will run on M5 at 19.
set_wire_rc -clock -layer M5
