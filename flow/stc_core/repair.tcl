# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. The top's port
# budgets and the pruning unit's wide stages are judged at placement, so the
# worst paths are repaired here with ideal clocks, before legalization.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose
