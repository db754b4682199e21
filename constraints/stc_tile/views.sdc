# The timing views leave out the driving cells, because write_timing_model
# would count the clock port's driver into every arc. Derates and uncertainty
# do not enter the model, and the top applies its own.
set sdc_mode func
source constraints/stc_tile/clocks.sdc
source constraints/stc_tile/ports.sdc
