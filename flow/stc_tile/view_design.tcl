# THE TILE FOR ITS VIEWS
# Reads the tile at one corner for flow/stc_tile/views.tcl and
# flow/stc_tile/view_tables.tcl, with the SDC that the caller names. Only one
# corner is loaded in a session: with several, the fast view gets the slow
# corner's clock-to-output and hides hold misses at the top. The placed views
# have ideal clocks. The routed views carry the tree, so their arcs include
# its insertion delay, and read the extracted parasitics.
proc stc_tile_view_design {corner source sdc} {
  uplevel #0 [list source $::env(PLATFORM_TCL)]
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  if {$source eq "final"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    read_sdc $sdc
  } else {
    read_db $::env(RESULTS_DIR)/3_place.odb
    read_sdc $sdc
    uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
    estimate_parasitics -placement
  }
}
