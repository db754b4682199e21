# CLOCK LAYERS
# The flow sets the clock layer range only in the floorplan session, so it is
# set again here: clock nets route on M6 and M7.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/stc_core/hold_padding.tcl
