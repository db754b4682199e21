# PORT BUDGETS ON THE BUILT TREE
# The flow's SDC was written before the tree. Read with the tree built, the
# port delays count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(STC_TILE_SDC)
estimate_parasitics -placement

# REPAIR
# Setup is repaired at the slow corner and hold at both.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/stc_tile/reports.tcl
stc_tile_timing_report $::env(REPORTS_DIR)/4_stc_tile_timing.rpt "clock tree"
stc_tile_clock_report $::env(REPORTS_DIR)/4_stc_tile_clock.rpt
