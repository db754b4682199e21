# CLOCK BALANCE
# The tree builder left the band registers' branches over 150 ps apart: its
# buffers cannot sit over the tiles, so the branches to the thin bands, the
# east band most, take detours. Delay buffers are added top-down, level by
# level, in front of each branch whose latest sink lies more than one buffer
# below the target, so every branch ends within one buffer of it. A tile's
# clock pin, where one hangs below the root, counts with the tile's own
# insertion delay.

# Insertion delay of the tile at SS, from the clock-tree arc of its view:
# type max_clock_tree_path (the latest register) or min_clock_tree_path.
proc stc_core_tile_insertion {{type max_clock_tree_path}} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {[file tail $library] ne "stc_tile_slow.lib"} {
      continue
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set pattern [string cat $type {;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {[regexp $pattern $text -> value]} {
      return $value
    }
  }
  utl::error FLW 965 "No $type arc found in the tile's slow view."
}

# Mean insertion delay of the tile's registers at SS, at the tile clock pins'
# mean slew, interpolated in the table that flow/stc_tile/insertion.tcl writes
# from the routed tile beside the tile's slow view. The view's clock-tree arcs
# are taken with an ideal edge at the pin: their mean (169.2 ps in run
# stc_tile-04) lay 34 ps under the registers' arrivals after the pins in flat
# timing of both levels (run stc_core-07), so the band registers, balanced to
# it, came 30 ps before the tiles' registers.
proc stc_core_tile_register_insertion {} {
  set table ""
  foreach library $::env(SLOW_LIB_FILES) {
    if {[file tail $library] eq "stc_tile_slow.lib"} {
      set table [file join [file dirname $library] stc_tile_insertion.txt]
    }
  }
  if {$table eq "" || ![file isfile $table]} {
    utl::error FLW 967 "No table of the tile's clock insertion beside its slow view."
  }
  set rows {}
  set handle [open $table]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^([0-9.]+) ([0-9]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> slew count mean]} {
      close $handle
      utl::error FLW 968 "Unparsed line in $table: $line"
    }
    lappend rows [list $slew $mean]
  }
  close $handle
  if {[llength $rows] < 2} {
    utl::error FLW 969 "Fewer than two rows in $table."
  }
  set slews [lmap pin [stc_core_tile_clock_pins] {get_property $pin slew_max}]
  set slew [stc_core_mean $slews]
  set rows [lsort -real -index 0 $rows]
  # Linear between the rows around the slew, extended from the last two rows
  # beyond the table.
  set index 0
  while {$index < [llength $rows] - 2 && [lindex $rows [expr {$index + 1}] 0] < $slew} {
    incr index
  }
  lassign [lindex $rows $index] x0 y0
  lassign [lindex $rows [expr {$index + 1}]] x1 y1
  set insertion [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
  utl::info FLW 970 [format "Tile clock pins at %.1f ps of slew (SS mean): the tile's registers %.1f ps after the pin." \
    $slew $insertion]
  return $insertion
}

# A buffer that drives a net; dummy loads of the tree drive nothing.
proc stc_core_is_dummy {cell} {
  return [expr {[regexp {^BUF} [get_property $cell ref_name]] && ![stc_core_is_buffer $cell]}]
}

proc stc_core_is_buffer {cell} {
  if {![regexp {^BUF} [get_property $cell ref_name]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  return [expr {[llength $net] == 1 && $net ne "NULL"}]
}

# Latest arrival below a net, tiles counted with their insertion delay
proc stc_core_subtree_max {net} {
  global stc_core_max stc_core_insertion
  set name [get_full_name $net]
  if {[dict exists $stc_core_max $name]} {
    return [dict get $stc_core_max $name]
  }
  set latest ""
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[stc_core_is_dummy $cell]} {
      continue
    }
    if {[stc_core_is_buffer $cell]} {
      set value [stc_core_subtree_max [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } else {
      set value [get_property $pin arrival_max_rise]
      if {[get_property $cell ref_name] eq "stc_tile"} {
        set value [expr {$value + $stc_core_insertion}]
      }
    }
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  dict set stc_core_max $name $latest
  return $latest
}

proc stc_core_sink_arrivals {net} {
  global stc_core_insertion
  set arrivals {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[stc_core_is_dummy $cell]} {
      continue
    }
    if {[stc_core_is_buffer $cell]} {
      lappend arrivals {*}[stc_core_sink_arrivals [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } else {
      set value [get_property $pin arrival_max_rise]
      if {[get_property $cell ref_name] eq "stc_tile"} {
        set value [expr {$value + $stc_core_insertion}]
      }
      lappend arrivals $value
    }
  }
  return $arrivals
}

# root: the net at the top of the tree to balance
proc stc_core_balance_clock {root fraction step} {
  global stc_core_max stc_core_insertion
  set stc_core_insertion [stc_core_tile_insertion]
  set port $root

  set arrivals [lsort -real [stc_core_sink_arrivals [get_nets $root]]]
  set target [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
  utl::info FLW 966 [format "%s sinks: %d from %.1f to %.1f ps, target %.1f ps with tiles at +%.1f ps." \
    $port [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target $stc_core_insertion]

  set level [list $root]
  set added 0
  set depth 0
  while {[llength $level] && $depth < 30} {
    incr depth
    set stc_core_max [dict create]
    set next {}
    foreach name $level {
      set branches [llength $next]
      set early {}
      set early_latest ""
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[stc_core_is_dummy $cell]} {
          continue
        }
        if {![stc_core_is_buffer $cell]} {
          # A register that the tree builder left on a trunk net
          set value [get_property $pin arrival_max_rise]
          if {$value < $target - $step} {
            lappend early $pin
            if {$early_latest eq "" || $value > $early_latest} {
              set early_latest $value
            }
          }
          continue
        }
        set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        set latest [stc_core_subtree_max $output]
        set count [expr {int(($target - $latest) / $step)}]
        set location [[sta::sta_to_db_inst $cell] getLocation]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        for {set index 0} {$index < $count} {incr index} {
          set driver_net [get_full_name [get_nets -of_objects $pin]]
          insert_buffer -net $driver_net -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name clock_balance_[incr added] -net_name clock_balance
        }
        lappend next [get_full_name $output]
      }

      # Registers on a trunk net get a delay chain of their own.
      if {[llength $early] && [llength $next] > $branches} {
        set count [expr {int(($target - $early_latest) / $step)}]
        set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $early 0]]] getLocation]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -net [get_full_name [get_nets -of_objects [lindex $early 0]]] -load_pins $early \
            -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name clock_balance_[incr added] -net_name clock_balance
        }
      }
    }
    if {$added} {
      estimate_parasitics -placement
    }
    set level $next
  }

  set arrivals [lsort -real [stc_core_sink_arrivals [get_nets $root]]]
  utl::info FLW 967 [format "%s balanced with %d buffers: sinks from %.1f to %.1f ps." \
    $port $added [lindex $arrivals 0] [lindex $arrivals end]]
}
