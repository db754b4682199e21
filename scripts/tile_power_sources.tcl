# Writes the [power] sources of signoff/stc_tile.toml from the routed tile:
# openroad -exit -no_init -no_splash scripts/tile_power_sources.tcl
# with ODB and OUT, the file to write, in the environment. The top's via
# stacks land on every M6 strap of the tile. A point every 20 um along each
# strap is the sparsest feed that the top's grid allows, so the tile's drop
# includes the strap between stacks.
read_db $::env(ODB)
set out [open $::env(OUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing 20.0
set first 6.72

foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set left [expr {double([$box xMin]) / $dbu}]
      set right [expr {double([$box xMax]) / $dbu}]
      for {set x $first} {$x < $right} {set x [expr {$x + $spacing}]} {
        if {$x > $left} {
          lappend points [format {  ["M6", %.2f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M6 straps on $name"
  }
  puts $out "sources.$name = \["
  puts $out [join $points ",\n"]
  puts $out "\]"
}
close $out
