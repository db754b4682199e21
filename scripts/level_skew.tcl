# Sourced by flat_timing.tcl once the whole core is loaded and constrained.
set level_skew_limit 100e-12
set neighbour_skew_limit 15e-12

proc late_rise {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return [expr {$arrival * [sta::unit_scale time]}]
}

# BOTH LEVELS
# report_clock_skew pairs launch and capture registers of every timed path,
# tile registers included. It adds the clock uncertainty to the latency
# difference, so the uncertainty is set to zero first, once every slack check
# is done.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
  foreach other [all_clocks] {
    set_clock_uncertainty -from $clock -to $other 0
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew [expr {max(abs([sta::worst_clk_skew_cmd setup 0]), abs([sta::worst_clk_skew_cmd hold 0]))}]
if {$skew == 0} {
  give_up "report_clock_skew found no pair of registers"
}
report level_skew_ns_$corner [ns $skew] [expr {$skew <= $level_skew_limit}] \
  [format "%.1f ps of skew across both levels, over the 100 ps limit" [expr {$skew * 1e12}]]

# Spread of the late rising arrival over every clk register, tiles included.
set arrivals {top {} tile {}}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set level [expr {[owner [get_full_name $pin]] eq "" ? "top" : "tile"}]
  dict lappend arrivals $level [late_rise $pin]
}
foreach level {top tile} {
  set values [dict get $arrivals $level]
  if {![llength $values]} {
    give_up "no $level register on clk"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clk at %d %s registers: %.1f to %.1f ps, mean %.1f ps" [llength $values] $level \
    [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}]]
}
set values [concat {*}[dict values $arrivals]]
information clock_spread_ns_$corner \
  [ns [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

# NEIGHBOURING TILE CLOCK PINS
# The tile's clk pin is a hierarchical pin without a timing node, so each tile
# is measured at the loads of its clk net inside it. Those wires are the same
# in every copy and drop out of the difference.
set pin_arrival [dict create]
dict for {position name} $tiles {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [pattern $name]/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads [late_rise $pin]
    }
  }
  if {![llength $loads]} {
    give_up "the clk net of $name reaches no cell"
  }
  dict set pin_arrival $name [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
  puts [format "clk pin of %s: %.1f ps" $name [expr {[dict get $pin_arrival $name] * 1e12}]]
}
set worst_difference -1
foreach neighbour $neighbours {
  lassign $neighbour from to direction
  set difference [expr {abs([dict get $pin_arrival $from] - [dict get $pin_arrival $to])}]
  if {$difference > $worst_difference} {
    set worst_difference $difference
    set worst_neighbour $neighbour
  }
}
lassign $worst_neighbour from to direction
if {$corner eq "fast"} {
  report neighbour_skew_ns_$corner [ns $worst_difference] [expr {$worst_difference <= $neighbour_skew_limit}] \
    [format "%s and its %s neighbour %s differ by %.1f ps, over the 15 ps limit" \
      $from $direction $to [expr {$worst_difference * 1e12}]]
} else {
  information neighbour_skew_ns_$corner [ns $worst_difference]
}
