source flow/stc_core/clock_arrival.tcl
source flow/stc_core/reports.tcl
stc_core_timing_report $::env(REPORTS_DIR)/5_stc_core_timing.rpt "global route"
stc_core_clock_report $::env(REPORTS_DIR)/5_stc_core_clock.rpt
