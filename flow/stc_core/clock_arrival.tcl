# Clock arrival at the clock pins of one clock's own registers, the tiles left
# out, as the late rising arrival of the corners loaded.
proc stc_core_register_arrivals {clock} {
  set arrivals {}
  foreach register [all_registers -clock $clock] {
    if {[get_property $register ref_name] eq "stc_tile"} {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "is_register_clock==1"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 960 "No registers found on clock $clock."
  }
  return $arrivals
}

proc stc_core_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
