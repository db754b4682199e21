set clk_period 10000
set aclk_period 10000
source constraints/stc_core/clocks.sdc

# MODE
# Shift holds scan_en at 1. test_mode stays free because the tiles' clock gates
# take their test enable from it alone, and OpenSTA passes no edge through a
# gate whose enable is held at 1, which would leave the gated flip-flops unclocked.
set_case_analysis 1 [get_ports scan_en]

source constraints/stc_core/ports.sdc

# TEST CONTROL
set_input_delay -max 5000 {*}$clk_outside [get_ports test_mode]
set_input_delay -min 0 {*}$clk_outside [get_ports test_mode]

# The tester owns half of the 10 ns shift period on each side of the chains.
set scan_delay 5000
source constraints/stc_core/scan.sdc
