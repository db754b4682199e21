# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

# UNCERTAINTY
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk and aclk pins may differ by up to 20 ps, which the clock trees cannot
# see, so paths between the two clocks carry another 20 ps in both directions.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 45
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 28
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 45
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 28

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
