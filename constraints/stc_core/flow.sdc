set clk_period 833.3

# aclk is the clk source divided by two outside the core, so its period is
# exactly twice that of clk and its rising edges fall on every second clk edge.
set aclk_period [expr {2 * $clk_period}]
source constraints/stc_core/clocks.sdc

# No case analysis here. Leaving scan_en and test_mode free times the shift
# paths with the functional ones, so hold repair covers both modes.
source constraints/stc_core/ports.sdc

# TEST CONTROL
# scan_en and test_mode are static within any mode. A zero delay only asks the
# flow to buffer their fanout within one clk cycle.
set_input_delay 0 {*}$clk_outside [get_ports {scan_en test_mode}]

# As in func. Shift runs at 10 ns and only shares the minimum delay, which
# hold repair needs.
set scan_delay 330
source constraints/stc_core/scan.sdc
