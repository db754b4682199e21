# The flow reads the functional clock with scan_en and test_mode free, so the
# shift paths are repaired for hold along with the functional ones.
set sdc_mode func
source constraints/stc_tile/clocks.sdc
source constraints/stc_tile/boundary.sdc
source constraints/stc_tile/ports.sdc
