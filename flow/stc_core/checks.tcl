# Checks shared by the floorplan and placement hooks. Each returns the number
# of faults it printed.

# Every tile lies inside the core in R0, on the rows' grid, firmly placed, and
# overlaps no other tile and no row.
proc stc_core_check_tiles {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::warn FLW 980 "$name is [$inst getPlacementStatus], not fixed."
      incr faults
    }
    if {[$inst getOrient] ne "R0"} {
      utl::warn FLW 981 "$name is in [$inst getOrient], not R0."
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 982 "$name reaches outside the core."
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      utl::warn FLW 983 "$name is off the placement grid."
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        utl::warn FLW 984 "$name overlaps $other_name."
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        utl::warn FLW 985 "$name overlaps row [$row getName]."
        incr faults
        break
      }
    }
  }
  if {[llength $boxes] != 16} {
    utl::warn FLW 986 "[llength $boxes] hardened blocks placed, not 16."
    incr faults
  }
  return $faults
}

# Every supply pin sits on a net of its own kind, and each supply net forms one
# connected grid that reaches its pins. Before placement the standard cells sit
# where the tools left them, so the grid is checked without them.
proc stc_core_check_supplies {placed} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::warn FLW 987 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
        incr faults
      }
    }
  }
  foreach net_name {VDD VSS} {
    set options [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net_name {*}$options} message]} {
      utl::warn FLW 988 "$net_name: $message"
      incr faults
    }
  }
  return $faults
}
