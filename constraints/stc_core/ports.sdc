source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# OPERAND STREAM
set operand_inputs [get_ports {op_valid op_weight* op_act*}]
set_input_delay -max 330 {*}$clk_outside $operand_inputs
set_input_delay -min 0 {*}$clk_outside $operand_inputs
set_output_delay -max 330 {*}$clk_outside [get_ports op_ready]
set_output_delay -min 0 {*}$clk_outside [get_ports op_ready]

# PRUNING UNIT
set prune_inputs [get_ports {prune_in_valid prune_in_data*}]
set_input_delay -max 330 {*}$clk_outside $prune_inputs
set_input_delay -min 0 {*}$clk_outside $prune_inputs
set_output_delay -max 330 {*}$clk_outside [get_ports prune_in_ready]
set_output_delay -min 0 {*}$clk_outside [get_ports prune_in_ready]

set prune_outputs [get_ports {prune_out_valid prune_out_data*}]
set_output_delay -max 375 {*}$clk_outside $prune_outputs
set_output_delay -min 0 {*}$clk_outside $prune_outputs

# RESULT STREAM
set_input_delay -max 375 {*}$clk_outside [get_ports res_credit]
set_input_delay -min 0 {*}$clk_outside [get_ports res_credit]

set result_outputs [get_ports {res_valid res_data* res_link_up}]
set_output_delay -max 375 {*}$clk_outside $result_outputs
set_output_delay -min 0 {*}$clk_outside $result_outputs

# AXI4-LITE SLAVE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay -max 830 {*}$aclk_outside $axi_inputs
set_input_delay -min 0 {*}$aclk_outside $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay -max 830 {*}$aclk_outside $axi_outputs
set_output_delay -min 0 {*}$aclk_outside $axi_outputs

# RESETS
# The resets have no budget to count from the tree. Their delay is taken at the
# clock's source, so the bound below covers the wire alone and not the clock
# latency behind the reference pin.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports aresetn]

# rst_n and aresetn are asynchronous at the pins and each ends on the first
# stage of its own two-flop synchronizer. The bound keeps that input wire short
# without a clock relation, and a hold check means nothing for such an input.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 400
set_max_delay -ignore_clock_latency -from [get_ports aresetn] 400
set_false_path -hold -from [get_ports {rst_n aresetn}]
