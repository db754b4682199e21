# TIMING AND ABSTRACT VIEWS
set corner $::env(STC_TILE_VIEW_CORNER)
set folder $::env(STC_TILE_VIEWS)
set source $::env(STC_TILE_VIEW_SOURCE)
file mkdir $folder

source flow/stc_tile/view_design.tcl
stc_tile_view_design $corner $source constraints/stc_tile/views.sdc

# The model's checks and clock-to-output arcs are replaced afterwards by
# flow/stc_tile/view_tables.py, from sessions of flow/stc_tile/view_tables.tcl.
write_timing_model -library_name stc_tile_$corner -cell_name stc_tile $folder/stc_tile_${corner}_model.lib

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
