# Run as: openroad -threads 4 -exit -no_init -no_splash scripts/check_cells.tcl
# with LEVEL and ODB in the environment, and SPOIL to break both shares in
# memory first.
set slvt_limit 28.0
set hold_limit 8.0
set failed 0

proc report {name value passed reason} {
  global failed
  puts [format "FIGURE %s %.2f" $name $value]
  if {$passed} {
    puts "CHECK PASS $name"
  } else {
    puts "CHECK FAIL $name: $reason"
    set failed 1
  }
}

proc give_up {reason} {
  puts "CHECK FAIL cells: $reason"
  exit 1
}

foreach name {LEVEL ODB} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set level $::env(LEVEL)
if {![file readable $::env(ODB)]} {
  give_up "no database at $::env(ODB)"
}
if {[catch {read_db $::env(ODB)} message]} {
  give_up "read_db failed: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(ODB) holds no block"
}

# Fill, decaps and taps stay out of both counts, as do macros such as the tiles.
proc counted {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

# repair_timing -hold names every buffer it inserts hold<N>.
proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# SPOILED INPUT
# Every counted cell that has a twin in the SLVT flavour is swapped to it, and
# hold buffers are added until they hold a tenth of the area. The H-tree's
# buffers are dont_touch, which stops a swap (ODB-0368), so the mark is
# cleared in this session's copy first.
if {[info exists ::env(SPOIL)]} {
  set db [ord::get_db]
  set area 0
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regsub {_(L|R)$} [$master getName] {_SL} twin_name]} {
      set twin [$db findMaster $twin_name]
      $inst setDoNotTouch 0
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
  set added [expr {int(ceil($area / 9.0 / $buffer_area))}]
  for {set index 0} {$index < $added} {incr index} {
    odb::dbInst_create $block $buffer "hold[expr {900000 + $index}]"
  }
  puts "spoiled: $swapped cells swapped to SLVT, $added hold buffers added"
}

# COUNTS
set cells 0
set slvt_cells 0
set area 0
set hold_area 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight]}]
  set area [expr {$area + $cell_area}]
  if {[hold_buffer $inst]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  give_up "no standard cells in $::env(ODB)"
}

set dbu [$block getDbUnitsPerMicron]
puts [format "%s: %d standard cells of %.1f um2, %d SLVT, %d hold buffers of %.1f um2" \
  $level $cells [expr {double($area) / $dbu / $dbu}] $slvt_cells $hold_cells \
  [expr {double($hold_area) / $dbu / $dbu}]]

# SHARES
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
report slvt_percent_$level $slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.2f%% of cells are SLVT, over the %.0f%% limit" $slvt_share $slvt_limit]

set hold_share [expr {100.0 * $hold_area / $area}]
report hold_area_percent_$level $hold_share [expr {$hold_share < $hold_limit}] \
  [format "hold buffers are %.2f%% of the cell area, not under %.0f%%" $hold_share $hold_limit]

exit $failed
