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
close $handle
