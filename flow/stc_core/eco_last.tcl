# ROUTED ECO, THIRD ROUND
# Repairs the few paths that the second round's route left short, on its
# extracted layout, and changes no clock net. In run stc_core-11 the second
# round's route, with the untouched nets inside their old guides, left 5 setup
# endpoints in the pruning unit (-11.7 ps), one hold endpoint at SS (-3.5 ps,
# op_act[490]) and one pin 2.2 ps over the slew limit
# (u_operand_skew.act_q[527]/D, whose untouched input wire came out 3.1 fF
# longer). Every net that this round does not touch keeps its guides again
# (eco_close.tcl).
#
# Reads the final database of the eco2 variant and writes 5_route.odb and
# 5_route.sdc of the eco3 variant, from which the flow's final stage and GDS
# run again.
source flow/stc_core/eco_open.tcl

# REPAIR
# Setup to 10 ps: the second round read +8.2 ps after its repair and its route
# gave -11.7 ps, on a path whose nets it did not change (the 19-load net
# net11663 came out 5.6 ps slower inside its old guides).
source flow/stc_core/hold_padding.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffer_removal -max_buffer_percent 1
repair_timing -hold -hold_margin $::env(STC_CORE_HOLD_MARGIN) -max_buffer_percent 2

source flow/stc_core/eco_close.tcl
