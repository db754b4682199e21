# BANDS AND CHANNELS (um)
set north_band 50.0
set west_band 40.0
set east_band 25.0
set south_band 25.0
set channel 10.0
set core_margin 1.08

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set tile [$db findMaster stc_tile]
if {$tile eq "NULL"} {
  error "stc_tile is not among the loaded masters"
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}

# ALIGNMENT GRID
# Tile origins sit on the rows and on every track that carries a tile pin, so
# the tile's pins land on the top's tracks and face the top's pins exactly.
set grid_x [$site getWidth]
set grid_y [$site getHeight]
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set grid_y [lcm $grid_y [$layer getPitchY]]
      } else {
        set grid_x [lcm $grid_x [$layer getPitchX]]
      }
    }
  }
}

# ARRAY
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set step_x [expr {($tile_width + round($channel * $dbu)) / $grid_x * $grid_x}]
set step_y [expr {($tile_height + round($channel * $dbu)) / $grid_y * $grid_y}]
set channel_x [expr {$step_x - $tile_width}]
set channel_y [expr {$step_y - $tile_height}]
if {$channel_x <= 0 || $channel_y <= 0} {
  error "no channel fits between tiles on the alignment grid"
}
set array_width [expr {3 * $step_x + $tile_width}]
set array_height [expr {3 * $step_y + $tile_height}]

# DIE
# The array sits in the south-east corner. The die is square, and whatever
# width the square adds is shared between the west and east bands.
set die_grid [lcm [$site getWidth] [$site getHeight]]
set array_x [expr {int(ceil($west_band * $dbu / $grid_x)) * $grid_x}]
set array_y [expr {int(ceil($south_band * $dbu / $grid_y)) * $grid_y}]
set east_minimum [expr {round($east_band * $dbu)}]
set north_minimum [expr {round($north_band * $dbu)}]
set needed [expr {max($array_x + $array_width + $east_minimum, $array_y + $array_height + $north_minimum)}]
set side [expr {($needed + $die_grid - 1) / $die_grid * $die_grid}]
set spare_x [expr {$side - $array_x - $array_width - $east_minimum}]
set array_x [expr {$array_x + $spare_x / 2 / $grid_x * $grid_x}]

set margin [expr {round($core_margin * $dbu)}]
set ::env(DIE_AREA) [list 0 0 [expr {double($side) / $dbu}] [expr {double($side) / $dbu}]]
set ::env(CORE_AREA) [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($side - $margin) / $dbu}] [expr {double($side - $margin) / $dbu}]]

namespace eval ::stc_floorplan {}
set ::stc_floorplan::side $side
set ::stc_floorplan::array_x $array_x
set ::stc_floorplan::array_y $array_y
set ::stc_floorplan::step_x $step_x
set ::stc_floorplan::step_y $step_y

proc um {value} {
  return [format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}

puts "Floorplan: tile [um $tile_width] x [um $tile_height] um, alignment grid [um $grid_x] x [um $grid_y] um"
puts "Floorplan: channels [um $channel_x] um between columns, [um $channel_y] um between rows"
puts "Floorplan: die [um $side] x [um $side] um, core margin [um $margin] um"
puts "Floorplan: bands north [um [expr {$side - $array_y - $array_height}]] west [um $array_x]\
  east [um [expr {$side - $array_x - $array_width}]] south [um $array_y] um"
