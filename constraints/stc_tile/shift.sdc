set sdc_mode shift
source constraints/stc_tile/clocks.sdc

# CASE ANALYSIS
# Shifting holds the scan enable high, so every scan flip-flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# test_mode is left free, although the chip holds it high. It drives only the
# SE pins of the clock gates, and OpenSTA passes no rising edge through an ICG
# whose SE is held at 1, which would leave the gated registers untimed.

source constraints/stc_tile/boundary.sdc
source constraints/stc_tile/ports.sdc
