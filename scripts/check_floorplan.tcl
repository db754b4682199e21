# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
# with LEVEL (stc_tile or stc_core), ODB and CONFIG in the environment.
# With SPOIL set, one target is broken in memory first and the check must fail.

set level $::env(LEVEL)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "miss: $message"
}

proc config_value {config name} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export +$name *:?= *(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Side of the die on which a pin's box lies, or "inside".
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin]] }
      if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin]] }
      if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin]] }
      if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin]] }
    }
  }
  return [list inside 0]
}

proc pin_layer_number {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getRoutingLevel]
    }
  }
  return 0
}

# SPOILED INPUT
if {[info exists ::env(SPOIL)]} {
  if {$level eq "stc_tile"} {
    set bterm [$block findBTerm "w_out_data\[0\]"]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
      }
      odb::dbBox_create $bpin [[$block getTech] findLayer M5] \
        [expr {[$die xMin] + 4000}] [expr {[$die yMax] - 240}] \
        [expr {[$die xMin] + 4024}] [$die yMax]
    }
    if {[info exists ::env(ROUTED)]} {
      set index 0
      foreach inst [$block getInsts] {
        if {[incr index] % 10 == 0 && ![regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "stc_tile"} {
        # The floorplan fixes the tiles FIRM, which forbids a turn.
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
      }
    }
  }
}

# DIE
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
puts [format "die %.3f x %.3f um" [um $width] [um $height]]
if {abs($width - $height) > 0.3 * $dbu} {
  fail [format "die is not square (%.3f x %.3f um)" [um $width] [um $height]]
}

# ROUTING LAYERS
set config $::env(CONFIG)
set top_layer [config_value $config MAX_ROUTING_LAYER]
set wanted [dict get {stc_tile M6 stc_core M7} $level]
if {$top_layer ne $wanted} {
  fail "MAX_ROUTING_LAYER is '$top_layer', not $wanted"
}
set top_number [[[$block getTech] findLayer $wanted] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[pin_layer_number $bterm] > $top_number} {
    fail "pin [$bterm getName] lies above $wanted"
  }
}

# UTILIZATION AND SCAN
set cell_area 0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match "SDF*" $name]} {
    incr flops
  } elseif {[string match "DFF*" $name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flip-flops without scan, such as [lindex $plain_flops 0]"
}
puts "scan flip-flops $flops"


# SCAN CHAINS
# Each chain is walked back from its scan_out port through buffers and
# inverters to the scan_in port, counting the scan flip-flops on the way.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc chain_length {bterm limit} {
  set net [$bterm getNet]
  set length 0
  for {set step 0} {$step < 4 * $limit + 100} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [expr {[string match "scan_in*" [$driver getName]] ? $length : -1}]
    }
    set inst [$driver getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      incr length
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return -1
    }
    set net [[lindex $inputs 0] getNet]
  }
  return -1
}

set chain_limit [dict get {stc_tile 62 stc_core 250} $level]
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set length [chain_length $bterm $chain_limit]
  if {$length < 0} {
    if {$level eq "stc_tile"} {
      fail "chain at [$bterm getName] does not lead back to a scan_in port"
    }
    continue
  }
  incr chains
  incr chained $length
  if {$length > $chain_limit} {
    fail "chain at [$bterm getName] holds $length flip-flops, over $chain_limit"
  }
}
puts "chains $chains holding $chained scan flip-flops"
if {$level eq "stc_tile" && $chained != $flops} {
  fail "[expr {$flops - $chained}] scan flip-flops are on no chain"
}

# TILE TARGETS
if {$level eq "stc_tile"} {
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization %.1f%%" $utilization]
  # The 54% target is met on the routed layout. Placement, before the clock
  # tree and repair, may lie anywhere below it.
  if {[info exists ::env(ROUTED)]} {
    if {abs($utilization - 54.0) > 1.0} {
      fail [format "routed utilization %.1f%% outside 53 to 55%%" $utilization]
    }
  } elseif {$utilization > 54.0 || $utilization < 40.0} {
    fail [format "placed utilization %.1f%% outside 40 to 54%%" $utilization]
  }
  if {$flops > 32 * 62} {
    fail "$flops scan flip-flops exceed 32 chains of 62"
  }

  set pairs {w_in_ w_out_ d_in_ d_out_ a_in_ a_out_ scan_in scan_out}
  set sides {w_in_ {west east} d_in_ {west east} a_in_ {north south} scan_in {west east}}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {entry exit} $pairs {
      if {[string first $entry $name] != 0} {
        continue
      }
      set partner [$block findBTerm [string replace $name 0 [expr {[string length $entry] - 1}] $exit]]
      lassign [dict get $sides $entry] entry_side exit_side
      lassign [pin_edge $bterm] side offset
      lassign [pin_edge $partner] partner_side partner_offset
      if {$side ne $entry_side || $partner_side ne $exit_side} {
        fail "$name on $side and its partner on $partner_side, not $entry_side and $exit_side"
      } elseif {$offset != $partner_offset} {
        fail "$name and its partner at offsets [um $offset] and [um $partner_offset] um"
      }
      incr checked
    }
  }
  puts "pin pairs checked $checked"
  if {$checked != 163 + 52 + 256 + 32} {
    fail "$checked pin pairs found, 503 expected"
  }
}

# TOP TARGETS
if {$level eq "stc_core"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stc_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 16} {
    fail "[llength $tiles] tiles placed, 16 expected"
  }
  set xs {}
  set ys {}
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      fail "[$tile getName] is in orientation [$tile getOrient], not R0"
    }
    lassign [$tile getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set tile_width [[[lindex $tiles 0] getMaster] getWidth]
  set tile_height [[[lindex $tiles 0] getMaster] getHeight]
  foreach positions [list [lsort -unique -integer $xs] [lsort -unique -integer $ys]] size [list $tile_width $tile_height] {
    if {[llength $positions] != 4} {
      fail "tiles do not form a 4x4 grid"
      continue
    }
    for {set i 1} {$i < 4} {incr i} {
      set channel [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]] - $size}]
      if {$channel > 10 * $dbu || $channel < 0} {
        fail [format "channel of %.3f um between tiles" [um $channel]]
      }
    }
  }
  set east_band [expr {[$die xMax] - [lindex [lsort -integer $xs] end] - $tile_width}]
  set south_band [expr {[lindex [lsort -integer $ys] 0] - [$die yMin]}]
  set west_band [expr {[lindex [lsort -integer $xs] 0] - [$die xMin]}]
  set north_band [expr {[$die yMax] - [lindex [lsort -integer $ys] end] - $tile_height}]
  puts [format "bands north %.1f west %.1f east %.1f south %.1f um" \
    [um $north_band] [um $west_band] [um $east_band] [um $south_band]]
  if {$east_band >= $west_band || $south_band >= $north_band} {
    fail "the array does not sit in the south-east part of the die"
  }

  set edges {op_ west prune_in_ west res_ east prune_out_ east s_axi_ north scan_in west scan_out east}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {prefix edge} $edges {
      if {[string first $prefix $name] == 0} {
        set side [lindex [pin_edge $bterm] 0]
        if {$side ne $edge} {
          fail "$name on the $side edge, not $edge"
        }
      }
    }
  }
}

if {[llength $failures]} {
  puts "FLOORPLAN FAIL $level: [llength $failures] misses"
  exit 1
}
puts "FLOORPLAN PASS $level"
