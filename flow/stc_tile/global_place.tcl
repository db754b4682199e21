source flow/stc_tile/scan_stitch.tcl
estimate_parasitics -placement

source flow/stc_tile/checks.tcl
stc_tile_checks $::env(STC_TILE_SDC)
