# Run as: openroad -threads 4 -exit -no_init -no_splash scripts/check_cells.tcl
# with LEVEL and ODB in the environment, and SPOIL to break every figure in
# memory first.
set slvt_limit 28.0
set hold_limit 8.0
set failed 0

proc report {name value passed reason {value_format %.2f}} {
  global failed
  puts [format "FIGURE %s $value_format" $name $value]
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

# The registers that the tile holds behind clock gates, by instance name.
set gated_groups {
  accumulators {g_accumulator*.accumulator.sum*}
  shadows {drain_lane.shadow*}
  drain {drain_lane.d_out_data*}
}

proc group_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]
        && [string match $pattern [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return "NULL"
}

# The first of the pins for which the method (isOutputSignal, isInputSignal)
# holds, or NULL.
proc first_pin {iterms method} {
  foreach iterm $iterms {
    if {[$iterm $method]} {
      return $iterm
    }
  }
  return "NULL"
}

# Walks up the clock net of a register through buffers and inverters, and
# gives the cell that starts it: gate for an ICG, else what was found.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "no clock net"
    }
    set driver [first_pin [$net getITerms] isOutputSignal]
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      return "cell $master_name"
    }
    set iterm [first_pin [$driver_inst getITerms] isInputSignal]
    if {$iterm eq "NULL"} {
      return "buffer [$driver_inst getName] with no input"
    }
  }
  return "a clock path of over 40 buffers"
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

  # The first register of each gated group is moved onto the clock that
  # feeds a gate.
  if {$level eq "stc_tile"} {
    set ungated "NULL"
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set ungated [[$inst findITerm CLK] getNet]
        break
      }
    }
    if {$ungated eq "NULL"} {
      give_up "no clock gate to spoil"
    }
    foreach {group pattern} $gated_groups {
      set first [lindex [group_flops $pattern] 0]
      if {$first ne ""} {
        set pin [clock_pin $first]
        $pin disconnect
        $pin connect $ungated
        puts "spoiled: [$first getName] clocked from [$ungated getName]"
      }
    }
  }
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

# CLOCK GATING
if {$level eq "stc_tile"} {
  set ungated_total 0
  foreach {group pattern} $gated_groups {
    set flops [group_flops $pattern]
    set ungated 0
    foreach inst $flops {
      set pin [clock_pin $inst]
      if {$pin eq "NULL"} {
        give_up "[$inst getName] has no clock pin"
      }
      set source [clock_source $pin]
      if {$source ne "gate"} {
        incr ungated
        if {$ungated <= 3} {
          puts "ungated: [$inst getName] is clocked from $source"
        }
      }
    }
    if {[llength $flops] == 0} {
      give_up "no flip-flop of the $group matches $pattern"
    }
    puts [format "%s: %d flip-flops, %d behind a clock gate" $group [llength $flops] \
      [expr {[llength $flops] - $ungated}]]
    incr ungated_total $ungated
  }
  report ungated_flops_$level $ungated_total [expr {$ungated_total == 0}] \
    "$ungated_total flip-flops of the accumulators, shadows and drain register have no clock gate" %d
}

exit $failed
