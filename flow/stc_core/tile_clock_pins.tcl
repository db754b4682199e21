# The clk pins of the 16 tiles, as timing pins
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
