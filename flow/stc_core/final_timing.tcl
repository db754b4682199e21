# ROUTED TIMING
# One session for each sign-off mode, with the committed SDC read once, with
# the tree built, after the extracted parasitics of each corner.
set mode $::env(STC_CORE_MODE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/stc_core/$mode.sdc

source flow/stc_core/clock_arrival.tcl
source flow/stc_core/reports.tcl
stc_core_timing_report $::env(REPORTS_DIR)/6_stc_core_timing_$mode.rpt "routed $mode"
stc_core_clock_report $::env(REPORTS_DIR)/6_stc_core_clock_$mode.rpt
