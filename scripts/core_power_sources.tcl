# Writes the [power] sources of signoff/stc_core.toml from the top's grid:
# openroad -exit -no_init -no_splash scripts/core_power_sources.tcl
# with ODB and OUT, the file to write, in the environment. Bumps of 16 um
# stand 40 um apart on each net, the two nets' grids offset by half a pitch in
# both directions. Each bump feeds the net's M9 straps that run under it, at
# five points along each.
read_db $::env(ODB)
set out [open $::env(OUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 40.0
set pad 16.0

set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

foreach name {VDD VSS} offset {20.0 40.0} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $name"
  }

  set points {}
  set bumps 0
  for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$left + $offset}]} {$x < $right} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        set center [expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
        set across [expr {$horizontal ? $y : $x}]
        if {abs($center - $across) > $pad / 2} {
          continue
        }
        foreach step {-8.0 -4.0 0.0 4.0 8.0} {
          set along [expr {($horizontal ? $x : $y) + $step}]
          if {$horizontal && $along > $x1 && $along < $x2} {
            lappend points [format {  ["M9", %.2f, %.3f]} $along $center]
            set fed 1
          } elseif {!$horizontal && $along > $y1 && $along < $y2} {
            lappend points [format {  ["M9", %.3f, %.2f]} $center $along]
            set fed 1
          }
        }
      }
      incr bumps $fed
    }
  }
  puts $out "# $name: $bumps bumps"
  puts $out "sources.$name = \["
  puts $out [join $points ",\n"]
  puts $out "\]"
}
close $out
