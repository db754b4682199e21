# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEIGHTS, ACTIVATIONS AND DRAIN
# A hop from one tile to the next has 808 ps (the period less 25 ps of setup
# uncertainty). It is split into about 560 ps in the sending tile from its
# entry register to the output pin, about 50 ps of channel and about 200 ps
# from the input pin of the receiving tile to its entry register. The output
# delay of 250 ps leaves the sender its 560 ps. The input delay of 550 ps
# leaves the receiver 258 ps, so about 58 ps of its share is margin.
set data_inputs [get_ports {w_in_* a_in_data* d_in_*}]
set data_outputs [get_ports {w_out_* a_out_data* d_out_*}]
set_input_delay {*}$outside -max 550 $data_inputs
set_input_delay {*}$outside -min 25 $data_inputs
set_output_delay {*}$outside -max 250 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# RESET AND TEST CONTROLS
# All three come from registers of the top and fan out to most of the tile,
# so they get 300 ps for their buffer trees.
set controls [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 500 $controls
set_input_delay {*}$outside -min 25 $controls

# SCAN CHAINS
# Shifting runs at 10 ns, so each end of the hop between tiles gets 2 ns, a
# fifth of the period. That covers the channel and any repeaters of the top
# with room. In the functional mode the chain ports carry the data budgets.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
  set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
} else {
  set_input_delay {*}$outside -max 550 [get_ports scan_in*]
  set_output_delay {*}$outside -max 250 [get_ports scan_out*]
}
set_input_delay {*}$outside -min 25 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
