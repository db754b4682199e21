# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEIGHTS, ACTIVATIONS, DRAIN AND SCAN
# One hop from a tile to its neighbour has the period less 25 ps of setup
# uncertainty. The sender's output delay and the receiver's input delay must
# add up to that plus the 50 ps channel, because each tile's own check takes
# the uncertainty again. At 1.2 GHz the receiver keeps 258 ps from its input
# pin to its entry register and the sender 498 ps from its register to the
# output pin. Shifting at 10 ns gives each end 4,875 ps.
#
# For hold the receiver assumes that its inputs change no earlier than 25 ps
# after its clock. The neighbour's clock pin may lead by 15 ps, so every
# output is held until 40 ps after the edge.
set hop_inputs [get_ports {w_in_* a_in_data* d_in_* scan_in*}]
set hop_outputs [get_ports {w_out_* a_out_data* d_out_* scan_out*}]
set input_budget [dict get {func 550 shift 5100} $sdc_mode]
set output_budget [dict get {func 310 shift 5100} $sdc_mode]
set_input_delay {*}$outside -max $input_budget $hop_inputs
set_input_delay {*}$outside -min 25 $hop_inputs
set_output_delay {*}$outside -max $output_budget $hop_outputs
set_output_delay {*}$outside -min -40 $hop_outputs

# RESET AND TEST CONTROLS
# All three come from registers of the top and fan out to most of the tile,
# so they get 300 ps for their buffer trees.
set controls [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 500 $controls
set_input_delay {*}$outside -min 25 $controls
