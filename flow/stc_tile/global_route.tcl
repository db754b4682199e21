source flow/stc_tile/reports.tcl
stc_tile_timing_report $::env(REPORTS_DIR)/5_stc_tile_timing.rpt "global route"
stc_tile_clock_report $::env(REPORTS_DIR)/5_stc_tile_clock.rpt
