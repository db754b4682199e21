# TIMING AND ABSTRACT VIEWS
# Only one corner is loaded in a session. With several, the fast view gets the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(STC_TILE_VIEW_CORNER)
set folder $::env(STC_TILE_VIEWS)
file mkdir $folder

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# The placed views have ideal clocks. The routed views carry the tree, so their
# arcs include its insertion delay, and read the extracted parasitics.
set source $::env(STC_TILE_VIEW_SOURCE)
if {$source eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/stc_tile/views.sdc
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc constraints/stc_tile/views.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name stc_tile_$corner -cell_name stc_tile $folder/stc_tile_$corner.lib

# ABSTRACT
# The placed tile is routed on M1 to M6 later, so every one of them is blocked
# over the core, not only the layers that hold shapes at placement.
if {$corner eq "slow"} {
  if {$source ne "final"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $folder/stc_tile.lef
}
