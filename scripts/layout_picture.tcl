# Dumps the die, the instance boxes and their groups of a database for layout_picture.py.
# Usage: openroad -exit -no_init scripts/layout_picture.tcl with ODB, BOXES and
# PICTURE_GROUPS (instance name patterns, first match wins) in the environment.
read_db $::env(ODB)
set block [ord::get_db_block]
set handle [open $::env(BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set group 0
  if {[$master isBlock]} {
    set group block
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    continue
  } else {
    set index 1
    foreach pattern $::env(PICTURE_GROUPS) {
      if {[string match $pattern [$inst getName]]} {
        set group $index
        break
      }
      incr index
    }
  }
  puts $handle "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# NETS
# Nets named in PICTURE_NETS are drawn as lines from the driver to each load,
# first along x, then along y.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set half [expr {[$block getDbUnitsPerMicron] * 2 / 5}]
  foreach net [$block getNets] {
    set matched 0
    foreach pattern $::env(PICTURE_NETS) {
      if {[string match $pattern [$net getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $point
      } else {
        lappend loads $point
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign $driver x0 y0
    foreach load $loads {
      lassign $load x1 y1
      puts $handle "net [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}]"
      puts $handle "net [expr {$x1 - $half}] [expr {min($y0, $y1) - $half}] [expr {$x1 + $half}] [expr {max($y0, $y1) + $half}]"
    }
  }
}
close $handle
