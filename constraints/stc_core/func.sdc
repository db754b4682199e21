set clk_period 833.3

# aclk is the clk source divided by two outside the core, so its period is
# exactly twice that of clk and its rising edges fall on every second clk edge.
set aclk_period [expr {2 * $clk_period}]
source constraints/stc_core/clocks.sdc

# MODE
# Functional operation holds scan_en and test_mode at 0, which closes every
# scan input and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/stc_core/ports.sdc

# With scan_en at 0 the chains move nothing, but their ends still reach the
# tiles' scan pins. They sit beside the operand and result pins and get the
# operand budget.
set scan_delay 330
source constraints/stc_core/scan.sdc
