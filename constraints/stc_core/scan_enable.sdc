# SCAN ENABLE
# scan_en changes only between shift and capture, and the tester leaves a
# whole shift cycle of 10 ns around each change (12 clk or 6 aclk cycles), so
# its paths get that long for setup and keep their hold check at the launch
# edge. The scan shift simulation of every chain holds scan_en steady while it
# shifts at 10 ns. The sign-off modes hold scan_en constant, so this file
# serves only the flow from the clock tree on, where it keeps repair on the
# functional paths.
set_multicycle_path -setup -end 12 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup -end 6 -from [get_ports scan_en] -to [get_clocks aclk]
set_multicycle_path -hold -end 5 -from [get_ports scan_en] -to [get_clocks aclk]

# SCAN PORTS
# scan_in and scan_out carry data only while shifting, at 10 ns, so they take
# the same exception.
set_multicycle_path -setup -end 12 -from [get_ports {scan_in[*]}] -to [get_clocks clk]
set_multicycle_path -hold -end 11 -from [get_ports {scan_in[*]}] -to [get_clocks clk]
set_multicycle_path -setup -end 6 -from [get_ports {scan_in[*]}] -to [get_clocks aclk]
set_multicycle_path -hold -end 5 -from [get_ports {scan_in[*]}] -to [get_clocks aclk]
set_multicycle_path -setup -start 12 -from [get_clocks clk] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -start 11 -from [get_clocks clk] -to [get_ports {scan_out[*]}]
set_multicycle_path -setup -start 6 -from [get_clocks aclk] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -start 5 -from [get_clocks aclk] -to [get_ports {scan_out[*]}]
