set block [ord::get_db_block]
set tech [ord::get_db_tech]
set side $::stc_floorplan::side

# TILES
# A tile's row and column follow from the tiles that feed it: the weights come
# from the west neighbour, the activations from the north neighbour.
proc tile_feeding {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "stc_tile"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tiles_upstream {inst pin} {
  set count 0
  while {[set inst [tile_feeding $inst $pin]] ne ""} {
    incr count
  }
  return $count
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stc_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 16} {
  error "expected 16 instances of stc_tile, found [llength $tiles]"
}

set tile_at [dict create]
foreach inst $tiles {
  set column [tiles_upstream $inst w_in_valid]
  set row [tiles_upstream $inst {a_in_data[0]}]
  if {$row > 3 || $column > 3 || [dict exists $tile_at $row,$column]} {
    error "[$inst getName] takes position ($row, $column), which is outside the array or taken"
  }
  dict set tile_at $row,$column $inst
  $inst setOrient R0
  $inst setLocation [expr {$::stc_floorplan::array_x + $column * $::stc_floorplan::step_x}] \
    [expr {$::stc_floorplan::array_y + (3 - $row) * $::stc_floorplan::step_y}]
  $inst setPlacementStatus FIRM
  puts "Tile ($row, $column): [$inst getName] at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] um"
}

# CHANNELS
# Soft blockages keep band logic out of the channels, which only carry the
# tile-to-tile buses and whatever buffers the clock tree and repair need there.
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set array_top [expr {$::stc_floorplan::array_y + 3 * $::stc_floorplan::step_y + $tile_height}]
set array_right [expr {$::stc_floorplan::array_x + 3 * $::stc_floorplan::step_x + $tile_width}]
for {set gap 0} {$gap < 3} {incr gap} {
  set x [expr {$::stc_floorplan::array_x + $gap * $::stc_floorplan::step_x + $tile_width}]
  set y [expr {$::stc_floorplan::array_y + $gap * $::stc_floorplan::step_y + $tile_height}]
  [odb::dbBlockage_create $block $x $::stc_floorplan::array_y [expr {$x + $::stc_floorplan::step_x - $tile_width}] $array_top] setSoft
  [odb::dbBlockage_create $block $::stc_floorplan::array_x $y $array_right [expr {$y + $::stc_floorplan::step_y - $tile_height}]] setSoft
}

# PIN TRACKS
# Pins go on every second free track of M4 and M6 on the west and east edges
# and of M5 on the north edge. A pin claims its track and both neighbours.
set ::stc_floorplan::taken [dict create]

proc tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc claim {edge layer_name position} {
  set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
  foreach offset [list [expr {-$pitch}] 0 $pitch] {
    dict set ::stc_floorplan::taken $edge,$layer_name,[expr {$position + $offset}] 1
  }
}

proc is_free {edge layer_name position} {
  return [expr {![dict exists $::stc_floorplan::taken $edge,$layer_name,$position]}]
}

proc place_port {name edge layer_name position} {
  set side $::stc_floorplan::side
  switch $edge {
    west { set location [list 0 [um $position]] }
    east { set location [list [um $side] [um $position]] }
    north { set location [list [um $position] [um $side]] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
  claim $edge $layer_name $position
}

# Places the ports in order on the free tracks met from one coordinate on.
proc pack {names edge layer_names from direction} {
  set candidates {}
  foreach layer_name $layer_names {
    foreach position [tracks $layer_name] {
      if {($position - $from) * $direction >= 0} {
        lappend candidates [list $position $layer_name]
      }
    }
  }
  set order [expr {$direction > 0 ? "-increasing" : "-decreasing"}]
  set candidates [lsort -integer -index 0 $order $candidates]
  set index 0
  foreach name $names {
    set placed 0
    while {!$placed && $index < [llength $candidates]} {
      lassign [lindex $candidates $index] position layer_name
      incr index
      if {[is_free $edge $layer_name $position]} {
        place_port $name $edge $layer_name $position
        set placed 1
      }
    }
    if {!$placed} {
      error "no free track left for $name on the $edge edge"
    }
  }
}

# Places the ports at even spacing between two coordinates, each on the free
# track nearest its share.
proc scatter {names edge layer_names from to} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set target [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
    set best {}
    foreach layer_name $layer_names {
      foreach position [tracks $layer_name] {
        if {![is_free $edge $layer_name $position]} continue
        set distance [expr {abs($position - $target)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $position $layer_name]
        }
      }
    }
    if {$best eq ""} {
      error "no free track left for $name on the $edge edge"
    }
    place_port $name $edge [lindex $best 2] [lindex $best 1]
    incr index
  }
}

# Places each port bit on the track of the tile pin that it faces.
proc face {port base tile pin edge} {
  set location [$tile getLocation]
  foreach mterm [[$tile getMaster] getMTerms] {
    if {![regexp "^${pin}\\\[(\\d+)\\\]$" [$mterm getName] -> bit]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set position [expr {([$box yMin] + [$box yMax]) / 2 + [lindex $location 1]}]
    place_port "$port\[[expr {$base + $bit}]\]" $edge [[$box getTechLayer] getName] $position
  }
}

proc bits {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# place_pin reports every pin that it pulls inside the die edge.
suppress_message PPL 70

set edge_gap [expr {round(2.0 * [$tech getDbUnitsPerMicron])}]
set middle [expr {$side / 2}]

# WEST EDGE
# Each tile row's weights and chains enter straight in front of its west tile.
for {set row 0} {$row < 4} {incr row} {
  face op_weight [expr {160 * $row}] [dict get $tile_at $row,0] w_in_data west
  face scan_in [expr {32 * $row}] [dict get $tile_at $row,0] scan_in west
}

# Activations run east in the north band, highest column first from the north
# edge down, so each column's bits turn south without crossing the others.
pack [bits op_act 1023 0] west {M4 M6} [expr {$side - $edge_gap}] -1
pack {clk op_valid op_ready rst_n scan_en test_mode} west {M4 M6} $middle 1
pack [concat {prune_in_valid prune_in_ready} [bits prune_in_data 127 0]] west {M4 M6} $edge_gap 1
pack {scan_in[168]} west {M4 M6} [expr {$side - $edge_gap}] -1
scatter [bits scan_in 167 128] west {M4 M6} $edge_gap [expr {$side - $edge_gap}]

# EAST EDGE
# Converter r and its result lane sit in front of tile row r.
for {set row 0} {$row < 4} {incr row} {
  set east_tile [dict get $tile_at $row,3]
  face scan_out [expr {32 * $row}] $east_tile scan_out east
  set bottom [lindex [$east_tile getLocation] 1]
  scatter [bits res_data [expr {32 * $row + 31}] [expr {32 * $row}]] east {M4 M6} [expr {$bottom + $tile_height}] $bottom
}
pack {res_valid res_link_up res_credit} east {M4 M6} $middle 1
pack [concat {prune_out_valid} [bits prune_out_data 111 0]] east {M4 M6} $edge_gap 1
pack {scan_out[168]} east {M4 M6} [expr {$side - $edge_gap}] -1
scatter [bits scan_out 167 128] east {M4 M6} $edge_gap [expr {$side - $edge_gap}]

# NORTH EDGE
set axi_ports [list aclk aresetn \
  s_axi_awvalid s_axi_awready {*}[bits s_axi_awaddr 11 0] {*}[bits s_axi_awprot 2 0] \
  s_axi_wvalid s_axi_wready {*}[bits s_axi_wdata 31 0] {*}[bits s_axi_wstrb 3 0] \
  s_axi_bvalid s_axi_bready {*}[bits s_axi_bresp 1 0] \
  s_axi_arvalid s_axi_arready {*}[bits s_axi_araddr 11 0] {*}[bits s_axi_arprot 2 0] \
  s_axi_rvalid s_axi_rready {*}[bits s_axi_rdata 31 0] {*}[bits s_axi_rresp 1 0]]
set axi_width [expr {[llength $axi_ports] * 2 * [[$tech findLayer M5] getPitch]}]
pack $axi_ports north {M5} [expr {$middle - $axi_width / 2}] 1

# Every port must have a place now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
