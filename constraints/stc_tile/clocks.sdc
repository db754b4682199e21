# CLOCK
# The caller sets sdc_mode. Mode func runs at 1.2 GHz and mode shift runs the
# scan chains at 100 MHz.
set clock_period [dict get {func 833.3 shift 10000.0} $sdc_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
