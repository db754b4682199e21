# EDGE PINS
# Every bus leaves on the edge opposite its entry, at the same offset and in
# the same order, so that the pins of neighbouring tiles face each other
# across the channel. Pins sit on their own tracks, on M4 on the west and east
# edges and on M5 on the north and south edges.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round(2.0 * $dbu)}]

proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend indices $index
    }
  }
  if {![llength $indices]} {
    utl::error FLW 920 "Port $name not found."
  }
  set bits {}
  foreach index [lsort -integer $indices] {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# Picks count tracks spread evenly over a sorted list of free ones.
proc spread {tracks count} {
  set total [llength $tracks]
  if {$count > $total} {
    utl::error FLW 921 "$count pins need more than the $total free tracks."
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

# Places a pin on a track, flush with the given edge of the die.
proc place_edge_pin {name edge track} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length [expr {round(0.24 * $dbu)}]
  set width [expr {round(0.024 * $dbu)}]
  switch $edge {
    west {
      set layer M4
      set centre [list [expr {[$die xMin] + $length / 2}] $track]
      set size [list $length $width]
    }
    east {
      set layer M4
      set centre [list [expr {[$die xMax] - $length / 2}] $track]
      set size [list $length $width]
    }
    north {
      set layer M5
      set centre [list $track [expr {[$die yMax] - $length / 2}]]
      set size [list $width $length]
    }
    south {
      set layer M5
      set centre [list $track [expr {[$die yMin] + $length / 2}]]
      set size [list $width $length]
    }
  }
  set microns {}
  foreach value [concat $centre $size] {
    lappend microns [expr {double($value) / $dbu}]
  }
  place_pin -pin_name $name -layer $layer -location [lrange $microns 0 1] -pin_size [lrange $microns 2 3]
}

# WEST AND EAST
# From south to north: the drain lane, next to the accumulators and the drain
# register, then the weights. The scan ports are spread among them, so that
# each chain starts and ends beside the band of flip-flops it serves. The
# middle of the west edge holds the clock and the controls.
set horizontal [$tech findLayer M4]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_half {}
set north_half {}
set centre {}
foreach y [[$block findTrackGrid $horizontal] getGridY] {
  if {$y < [$core yMin] || $y > [$core yMax]} {
    continue
  }
  if {$y < $middle - $gap / 2} {
    lappend south_half $y
  } elseif {$y > $middle + $gap / 2} {
    lappend north_half $y
  } else {
    lappend centre $y
  }
}

set west_data [concat [port_bits d_in_valid] [port_bits d_in_data] \
  [port_bits w_in_valid] [port_bits w_in_first] [port_bits w_in_last] [port_bits w_in_data]]
set west_scan [port_bits scan_in]
set keyed {}
set count [llength $west_data]
for {set i 0} {$i < $count} {incr i} {
  lappend keyed [list [expr {($i + 0.5) / $count}] [lindex $west_data $i]]
}
set count [llength $west_scan]
for {set i 0} {$i < $count} {incr i} {
  lappend keyed [list [expr {($i + 0.5) / $count}] [lindex $west_scan $i]]
}
set west {}
foreach item [lsort -real -index 0 $keyed] {
  lappend west [lindex $item 1]
}
set east [string map {_in _out} $west]

set half [expr {([llength $west] + 1) / 2}]
set ys [concat [spread $south_half $half] [spread $north_half [expr {[llength $west] - $half}]]]
foreach west_pin $west east_pin $east y $ys {
  place_edge_pin $west_pin west $y
  place_edge_pin $east_pin east $y
}

# The clock sits at the middle of the edge, where the top's H-tree ends.
set ys [spread $centre 7]
foreach name {rst_n scan_en clk test_mode} y [lrange $ys 1 4] {
  place_edge_pin $name west $y
}

# NORTH AND SOUTH
# The activation bits go in window order from west to east. Window g holds
# K positions 4g to 4g+3 of both columns, and its logic sits under its pins.
# Tracks under the M5 straps are skipped, so that each pin's track runs on
# into the core.
set vertical [$tech findLayer M5]
set clearance [expr {round(0.084 * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $vertical} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

set columns {}
foreach x [[$block findTrackGrid $vertical] getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} {
    continue
  }
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set free 0
    }
  }
  if {$free} {
    lappend columns $x
  }
}

set windows {}
for {set window 0} {$window < 4} {incr window} {
  for {set column 0} {$column < 2} {incr column} {
    for {set position [expr {4 * $window}]} {$position < 4 * $window + 4} {incr position} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend windows [expr {8 * (16 * $column + $position) + $bit}]
      }
    }
  }
}
set xs [spread $columns [llength $windows]]
foreach index $windows x $xs {
  place_edge_pin "a_in_data\[$index\]" north $x
  place_edge_pin "a_out_data\[$index\]" south $x
}

# Every signal port must have a pin now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 922 "Port [$bterm getName] has no pin."
  }
}
