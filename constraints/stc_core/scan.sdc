# SCAN CHAINS
# Chain 168 holds the aclk flip-flops, every other chain clk flip-flops or a
# row of tiles. The mode sets scan_delay.
set aclk_scan_input [get_ports {scan_in[168]}]
set aclk_scan_output [get_ports {scan_out[168]}]
set clk_scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $aclk_scan_input]
set clk_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $aclk_scan_output]

set_input_delay -max $scan_delay {*}$clk_outside $clk_scan_inputs
set_input_delay -min 0 {*}$clk_outside $clk_scan_inputs
set_output_delay -max $scan_delay {*}$clk_outside $clk_scan_outputs
set_output_delay -min 0 {*}$clk_outside $clk_scan_outputs

set_input_delay -max $scan_delay {*}$aclk_outside $aclk_scan_input
set_input_delay -min 0 {*}$aclk_outside $aclk_scan_input
set_output_delay -max $scan_delay {*}$aclk_outside $aclk_scan_output
set_output_delay -min 0 {*}$aclk_outside $aclk_scan_output
