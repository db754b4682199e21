# TIMING TABLES OF THE VIEWS
# Read by flow/stc_tile/view_tables.tcl in a session of its own. Every input
# arrives at the clock edge at the tile's clock pin, and every output is
# required there, so a pin's slack gives its check or its clock-to-output
# figure directly. The derates of the tile stay; the script switches them off
# for the outputs, because the top derates the clock-to-output arcs itself.
# There is no uncertainty, since the top applies its own.
set sdc_mode func
source constraints/stc_tile/clocks.sdc
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
