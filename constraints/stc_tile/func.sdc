set sdc_mode func
source constraints/stc_tile/clocks.sdc

# CASE ANALYSIS
# Scan is off in operation, so every scan flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in operation, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

source constraints/stc_tile/boundary.sdc
source constraints/stc_tile/ports.sdc
