# TILE SIZE
# The core is square. Its area is the synthesized cell area times 1.107 for
# the clock tree, repair and hold buffers, at the 54% utilization measured on
# the final layout. The factor is the growth from synthesis to the routed
# layout of run stc_tile-03; the 1.15 assumed before left the tile at 52.2%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# The side is rounded up to a whole number of sites and of rows.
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
set site_width [$site getWidth]
set row_height [$site getHeight]
set a $site_width
set b $row_height
while {$b != 0} {
  lassign [list $b [expr {$a % $b}]] a b
}
set grid [expr {$site_width / $a * $row_height}]

set growth 1.107
set side [expr {sqrt($cell_area * $growth / 0.54)}]
set core_side [expr {int(ceil($side * $dbu / $grid)) * $grid}]

# A margin of four rows keeps the edge pins clear of the rows and straps.
set margin [expr {4 * $row_height}]
set die_side [expr {$core_side + 2 * $margin}]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set ::env(DIE_AREA) "0 0 [microns $die_side] [microns $die_side]"
set ::env(CORE_AREA) "[microns $margin] [microns $margin] [microns [expr {$margin + $core_side}]] [microns [expr {$margin + $core_side}]]"

utl::info FLW 902 [format "Synthesized cell area %.1f um2, %d instances." $cell_area [llength [$block getInsts]]]
utl::info FLW 903 [format "Core side sqrt(%.1f x %.3f / 0.54) = %.3f um, rounded to %s um." $cell_area $growth $side [microns $core_side]]
utl::info FLW 904 "Die side [microns $die_side] um, core area $::env(CORE_AREA)."
