source [file join [file dirname [info script]] handoff_common.tcl]
set check_name views_lef

set lef [setting LEF]
set tile_odb [setting TILE_ODB]
set core_odb [setting CORE_ODB]
set config [setting CONFIG]
set work [setting WORK]
set spoil [info exists ::env(SPOIL)]
readable [list $lef $tile_odb $core_odb $config]
file mkdir $work
set failed 0
set shown 5

proc verdict {name misses} {
  foreach miss [lrange $misses 0 [expr {$::shown - 1}]] {
    puts "miss: $miss"
  }
  if {[llength $misses] > $::shown} {
    puts "miss: [expr {[llength $misses] - $::shown}] more"
  }
  if {[llength $misses]} {
    puts "CHECK FAIL views_lef_$name: [llength $misses] misses, first [lindex $misses 0]"
    set ::failed 1
  } else {
    puts "CHECK PASS views_lef_$name"
  }
}

# FLOORPLAN OF THE ROUTED TILE
# The project's floorplan check holds the routed tile's pins to their edges
# and each bus's exit to the offset of its entry. The abstract must then
# repeat those pins exactly, which is checked below.
set floorplan_log $work/floorplan.log
set saved [array get ::env SPOIL]
unset -nocomplain ::env(SPOIL)
catch {
  exec env ROUTED=1 LEVEL=stc_tile ODB=$tile_odb CONFIG=$config \
    openroad -exit -no_init -no_splash [file join [file dirname [info script]] check_floorplan.tcl] \
    > $floorplan_log 2>@1
}
array set ::env $saved
set handle [open $floorplan_log]
set text [read $handle]
close $handle
if {[regexp -line {^FLOORPLAN PASS stc_tile$} $text]} {
  regexp -line {^pin pairs checked ([0-9]+)} $text -> pairs
  puts "floorplan check of the routed tile: pass, $pairs pin pairs"
  verdict floorplan {}
} else {
  set misses [regexp -all -inline -line {^miss: .*$} $text]
  if {![llength $misses]} {
    set misses [list "the floorplan check printed no verdict (see $floorplan_log)"]
  }
  verdict floorplan $misses
}

# ABSTRACT
# A copy is read, so that its library does not take the name of the tile.
set handle [open $lef]
set text [read $handle]
close $handle
if {$spoil} {
  set pattern {(PIN w_out_data\[0\]\s.*?RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;}
  if {![regexp $pattern $text -> head x1 y1 x2 y2]} {
    give_up "cannot spoil: no RECT for w_out_data\[0\] in $lef"
  }
  set moved [format "%s%s %.3f %s %.3f ;" $head $x1 [expr {$y1 + 1.0}] $x2 [expr {$y2 + 1.0}]]
  regsub $pattern $text [string map {\\ \\\\ & \\&} $moved] text
  puts "spoiled: w_out_data\[0\] of the abstract moved 1 um north"
}
set copy $work/views_stc_tile.lef
set handle [open $copy w]
puts -nonewline $handle $text
close $handle

if {[catch {read_db $tile_odb} message]} {
  give_up "read_db $tile_odb failed: $message"
}
if {[catch {read_lef $copy} message]} {
  give_up "read_lef $lef failed: $message"
}
set library [[ord::get_db] findLib views_stc_tile]
if {$library eq "NULL" || [set master [$library findMaster stc_tile]] eq "NULL"} {
  give_up "$lef holds no macro stc_tile"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc in_um {shapes} {
  set texts {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend texts "$layer [um $x1] [um $y1] [um $x2] [um $y2]"
  }
  return [join $texts {, }]
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc master_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text $box]
    }
  }
  return [lsort $shapes]
}

proc block_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text $box]
    }
  }
  return [lsort $shapes]
}

# Edge and offset of a shape inside the outline from 0, 0 to width, height.
proc edge_of {shape width height} {
  lassign $shape layer x1 y1 x2 y2
  if {$x1 <= 0} { return [list west $y1] }
  if {$x2 >= $width} { return [list east $y1] }
  if {$y2 >= $height} { return [list north $x1] }
  if {$y1 <= 0} { return [list south $x1] }
  return [list inside 0]
}

proc signal {sig_type} {
  return [expr {$sig_type ni {POWER GROUND}}]
}

# PINS
set misses {}
set layers [dict create]
foreach bterm [$block getBTerms] {
  if {![signal [$bterm getSigType]]} {
    continue
  }
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend misses "$name of the routed tile is not in the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend misses "$name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the tile"
  }
  set shapes [master_shapes $mterm]
  if {$shapes ne [block_shapes $bterm]} {
    lappend misses "$name lies at [in_um $shapes] in the abstract, at [in_um [block_shapes $bterm]] in the tile"
  }
  foreach shape $shapes {
    dict incr layers [lindex $shape 0]
  }
}
set signals 0
foreach mterm [$master getMTerms] {
  if {[signal [$mterm getSigType]]} {
    incr signals
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      lappend misses "[$mterm getName] of the abstract is not a pin of the routed tile"
    }
  }
}
puts "abstract [um [$master getWidth]] x [um [$master getHeight]] um, $signals signal pins, shapes by layer: $layers"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend misses "the abstract is [um [$master getWidth]] x [um [$master getHeight]] um, the tile [um [$die dx]] x [um [$die dy]] um"
}
verdict pins $misses

# SIDES AND ORDER
# Each group of ports on its edge of the plan, and along every edge the same
# sequence of pins as in the routed tile.
set sides {w_in_ west d_in_ west scan_in west clk west rst_n west scan_en west test_mode west
  w_out_ east d_out_ east scan_out east a_in_ north a_out_ south}
set misses {}
set sequence [dict create]
set routed_sequence [dict create]
foreach mterm [$master getMTerms] {
  if {![signal [$mterm getSigType]]} {
    continue
  }
  set name [$mterm getName]
  set shapes [master_shapes $mterm]
  if {![llength $shapes]} {
    lappend misses "$name has no shape in the abstract"
    continue
  }
  lassign [edge_of [lindex $shapes 0] [$master getWidth] [$master getHeight]] side offset
  set wanted ""
  foreach {prefix edge} $sides {
    if {[string first $prefix $name] == 0} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend misses "$name belongs to no edge of the plan"
  } elseif {$side ne $wanted} {
    lappend misses "$name is on the $side edge, not $wanted"
  }
  dict lappend sequence $side [list $offset $name]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [llength [block_shapes $bterm]]} {
    set shape [lindex [block_shapes $bterm] 0]
    lassign $shape layer x1 y1 x2 y2
    set shape [list $layer [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}] \
      [expr {$x2 - [$die xMin]}] [expr {$y2 - [$die yMin]}]]
    lassign [edge_of $shape [$die dx] [$die dy]] routed_side routed_offset
    dict lappend routed_sequence $routed_side [list $routed_offset $name]
  }
}
foreach side {west east north south} {
  set names {}
  foreach item [lsort -integer -index 0 [lsort -index 1 [dict get $sequence $side]]] {
    lappend names [lindex $item 1]
  }
  set routed_names {}
  if {[dict exists $routed_sequence $side]} {
    foreach item [lsort -integer -index 0 [lsort -index 1 [dict get $routed_sequence $side]]] {
      lappend routed_names [lindex $item 1]
    }
  }
  puts "$side edge: [llength $names] pins"
  if {$names ne $routed_names} {
    set index 0
    while {[lindex $names $index] eq [lindex $routed_names $index]} {
      incr index
    }
    lappend misses "the $side edge differs from the routed tile at pin $index:\
      [lindex $names $index] in the abstract, [lindex $routed_names $index] in the tile"
  }
}
verdict sides $misses

# POWER PINS
# VDD and VSS are the tile's M6 straps, and every strap of the routed tile
# must be a pin shape of its net.
set misses {}
foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $sig_type} {
    lappend misses "the abstract has no $sig_type pin $net_name"
    continue
  }
  set shapes [master_shapes $mterm]
  foreach shape $shapes {
    if {[lindex $shape 0] ne "M6"} {
      lappend misses "$net_name has a shape on [lindex $shape 0]: $shape"
    }
  }
  set straps {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend misses "the routed tile has no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [box_text $box]
      }
    }
  }
  set straps [lsort -unique $straps]
  if {![llength $straps]} {
    lappend misses "the routed tile has no M6 strap of $net_name"
  } elseif {[lsort -unique $shapes] ne $straps} {
    lappend misses "$net_name has [llength $shapes] shapes in the abstract against [llength $straps] M6 straps in the tile"
  }
  puts "$net_name: [llength $shapes] M6 shapes, [llength $straps] M6 straps in the routed tile"
}
verdict power $misses

# OBSTRUCTIONS
# M1 to M6 are blocked over the whole tile, and nothing above M6, since the
# top's clock nets and its M7 straps cross the tiles.
set misses {}
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level > 6} {
    lappend misses "an obstruction on [$layer getName] keeps the top's wires off the tile"
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked [$layer getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer ni $blocked} {
    lappend misses "$layer is not blocked over the whole tile"
  }
}
verdict obstructions $misses

# NEIGHBOURS IN THE TOP
# Pins that a bus leaves by must face the next tile's entry pins across the
# channel: the same y for a west-east hop, the same x for a north-south hop.
set core_database [odb::dbDatabase_create]
if {[catch {odb::read_db $core_database $core_odb} message]} {
  give_up "read_db $core_odb failed: $message"
}
set core_block [[$core_database getChip] getBlock]
set misses {}
set tiles [dict create]
set used_master ""
foreach inst [$core_block getInsts] {
  if {[[$inst getMaster] getName] ne "stc_tile"} {
    continue
  }
  set used_master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_row\[([0-9])\]\.g_col\[([0-9])\]\.u_tile$} $name -> row column]} {
    lappend misses "no row and column in the tile name $name"
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    lappend misses "$name is in orientation [$inst getOrient], not R0"
  }
  dict set tiles $row,$column [$inst getLocation]
}
if {[dict size $tiles] != 16} {
  give_up "the top holds [dict size $tiles] tiles, not 16"
}

# The top was placed and routed with this abstract.
foreach mterm [$master getMTerms] {
  set used [$used_master findMTerm [$mterm getName]]
  if {$used eq "NULL" || [master_shapes $used] ne [master_shapes $mterm]} {
    lappend misses "[$mterm getName] differs between the abstract and the tile that the top was built with"
  }
}

set width [$master getWidth]
set height [$master getHeight]
set aligned 0
set hops 0
set channels {}
dict for {position location} $tiles {
  lassign [split $position ,] row column
  lassign $location x y
  foreach {other direction exits} [list $row,[expr {$column + 1}] east {w_out_ d_out_ scan_out} \
                                   [expr {$row + 1}],$column south {a_out_}] {
    if {![dict exists $tiles $other]} {
      continue
    }
    incr hops
    lassign [dict get $tiles $other] other_x other_y
    if {$direction eq "east"} {
      lappend channels [expr {$other_x - $x - $width}]
    } else {
      lappend channels [expr {$y - $other_y - $height}]
    }
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set exit ""
      foreach prefix $exits {
        if {[string first $prefix $name] == 0} {
          set exit $prefix
        }
      }
      if {$exit eq ""} {
        continue
      }
      set entry [string map {_out _in} $exit]
      set partner [$master findMTerm [string replace $name 0 [expr {[string length $exit] - 1}] $entry]]
      if {$partner eq "NULL"} {
        lappend misses "$name has no entry pin in the abstract"
        continue
      }
      lassign [lindex [master_shapes $mterm] 0] layer x1 y1 x2 y2
      lassign [lindex [master_shapes $partner] 0] partner_layer px1 py1 px2 py2
      if {$direction eq "east"} {
        set here [list [expr {$y + $y1}] [expr {$y + $y2}]]
        set there [list [expr {$other_y + $py1}] [expr {$other_y + $py2}]]
      } else {
        set here [list [expr {$x + $x1}] [expr {$x + $x2}]]
        set there [list [expr {$other_x + $px1}] [expr {$other_x + $px2}]]
      }
      if {$here ne $there || $layer ne $partner_layer} {
        lappend misses "tile ($position) $name on $layer at [um [lindex $here 0]] um and its $direction\
          neighbour's [$partner getName] on $partner_layer at [um [lindex $there 0]] um"
      } else {
        incr aligned
      }
    }
  }
}
if {$hops != 24} {
  lappend misses "$hops neighbouring pairs of tiles, 24 expected"
}
set channels [lsort -integer -unique $channels]
puts "$hops hops between neighbours, channels [join [lmap channel $channels {um $channel}] {, }] um, $aligned pin pairs aligned"
puts "FIGURE views_lef_aligned_pairs $aligned"
verdict neighbours $misses

exit $failed
