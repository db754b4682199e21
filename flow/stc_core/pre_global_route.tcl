# CLOCK LAYERS
# The flow sets the clock layer range only in the floorplan session, so it is
# set again here: clock nets route on M6 and M7.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/stc_core/hold_padding.tcl

# SLEW MARGIN
# As after the clock tree, repair after global routing keeps 20% margin on
# slew and capacitance.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
