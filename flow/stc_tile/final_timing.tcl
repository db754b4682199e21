# ROUTED TIMING
# One session for each sign-off mode, where scan_en is held, so that the
# committed SDC is read once, with the tree built, after the extracted
# parasitics of each corner. The flow's final report reads the SPEF once for
# both corners, which leaves fast-corner hold a few ps off.
set mode $::env(STC_TILE_MODE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/stc_tile/$mode.sdc

source flow/stc_tile/reports.tcl
stc_tile_timing_report $::env(REPORTS_DIR)/6_stc_tile_timing_$mode.rpt "routed $mode"
stc_tile_clock_report $::env(REPORTS_DIR)/6_stc_tile_clock_$mode.rpt
