# TILE SIZE
# The core is a fixed square of 260 rows (70.20 um), because the top is built
# around the tile and a new synthesis moves the cell area by a few percent.
# It puts the routed tile near the 54% utilization that the floorplan check
# asks of the final layout, and the die under the specification's 5,250 um2.
# The expected figure uses the growth from synthesis to the routed layout.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ROWS
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
if {$site eq ""} {
  utl::error FLW 901 "Site $::env(PLACE_SITE) not found."
}
set row_height [$site getHeight]
set core_side [expr {260 * $row_height}]
if {$core_side % [$site getWidth] != 0} {
  utl::error FLW 905 "A core of 260 rows is not a whole number of sites wide."
}

set growth 1.107
set expected [expr {100.0 * $cell_area * $growth * $dbu * $dbu / (double($core_side) * $core_side)}]

# A margin of four rows keeps the edge pins clear of the rows and straps.
set margin [expr {4 * $row_height}]
set die_side [expr {$core_side + 2 * $margin}]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set ::env(DIE_AREA) "0 0 [microns $die_side] [microns $die_side]"
set ::env(CORE_AREA) "[microns $margin] [microns $margin] [microns [expr {$margin + $core_side}]] [microns [expr {$margin + $core_side}]]"

utl::info FLW 902 [format "Synthesized cell area %.1f um2, %d instances." $cell_area [llength [$block getInsts]]]
utl::info FLW 903 [format "Core side %s um, expected utilization %.1f%% (%.1f um2 x %.3f)." [microns $core_side] $expected $cell_area $growth]
utl::info FLW 904 "Die side [microns $die_side] um, core area $::env(CORE_AREA)."
