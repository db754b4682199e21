# TILE PIN BALANCE
# Neighbouring tiles exchange data flop to flop, so their clock pins must agree
# within 15 ps at FF. The tree's leaf buffers cannot sit over the tiles, and
# one stood in the channel east of its tile, so its wire ran round the tile to
# the pin on the west edge. Every pin gets a buffer of its own beside it, and
# the early pins get more.
proc stc_core_tile_clock_pins {} {
  set pins {}
  foreach tile [get_cells -filter "ref_name==stc_tile"] {
    foreach pin [get_pins -of_objects $tile] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc stc_core_balance_tile_pins {step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set arrivals {}
  foreach pin [stc_core_tile_clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  utl::info FLW 964 [format "Tile clock pins from %.1f to %.1f ps." [tcl::mathfunc::min {*}$arrivals] $latest]

  # The first buffer stands in the channel west of the tile, beside the pin.
  set inserted 0
  foreach pin [stc_core_tile_clock_pins] arrival $arrivals {
    set count [expr {max(1, int(round(($latest - $arrival) / $step)))}]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {[$box xMin] - round(3.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -buffer_cell BUFx4_ASAP7_75t_L -buffer_name tile_clock_[incr inserted] -net_name tile_clock
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      [sta::sta_to_db_inst [get_cells -of_objects $driver]] setLocation $x $y
    }
  }
  estimate_parasitics -placement

  set arrivals {}
  foreach pin [stc_core_tile_clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  utl::info FLW 968 [format "%d buffers at the tile clock pins: %.1f to %.1f ps." $inserted \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
