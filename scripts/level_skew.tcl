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
# The skew of a pair of registers that a timing path joins is the difference
# of their clock arrivals, capture less launch, each at its nominal latency:
# the mean of the early and the late arrival at the clock pin, about which the
# derates of 0.95 and 1.05 lie evenly. The derates and the reconvergence credit
# on the shared part of the tree are the slack checks' to judge. Pairs are found
# from each register's output pins to the register data pins, scan inputs
# included, that its fan-out reaches; a clock gate's enable is no register and
# is left out.
#
# report_clock_skew, used before, gave figures that are no register pair's
# skew: its hold figure subtracted the reconvergence credit that the hold check
# adds (u_prune.block_q[76] to magnitude_s2[173]: -159.6 ps there, and -40.0 ps
# of skew in report_checks, on run stc_core-08), and its setup figure counted a
# clock gate's enable check inside the tile (126.0 ps).
proc nominal_rise {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 * [sta::unit_scale time]}]
}

set latency [dict create]
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict set latency $cell [nominal_rise $pin]
    dict set clock_of $cell [get_name $clock]
  }
}
if {![dict size $latency]} {
  give_up "no register on a rising clock edge"
}

# The worst pair of each kind: launch level to capture level, within a clock.
proc level_of {cell} {
  return [expr {[owner $cell] eq "" ? "top" : "tile"}]
}
set pairs 0
set worst_pair [dict create]
set worst_cross {0.0 "" ""}
dict for {launch launch_latency} $latency {
  set outputs [get_pins -quiet -of_objects [get_cells $launch] -filter "direction==output"]
  if {![llength $outputs]} {
    continue
  }
  set ends [get_fanout -from $outputs -endpoints_only -flat]
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    set capture [get_full_name [get_cells -of_objects $end]]
    if {![dict exists $latency $capture] || $capture eq $launch} {
      continue
    }
    set skew [expr {[dict get $latency $capture] - $launch_latency}]
    if {[dict get $clock_of $capture] ne [dict get $clock_of $launch]} {
      if {abs($skew) > abs([lindex $worst_cross 0])} {
        set worst_cross [list $skew $launch $capture]
      }
      continue
    }
    incr pairs
    set kind "[level_of $launch] to [level_of $capture]"
    if {![dict exists $worst_pair $kind] || abs($skew) > abs([lindex [dict get $worst_pair $kind] 0])} {
      dict set worst_pair $kind [list $skew $launch $capture]
    }
  }
}
puts "register pairs timed for skew: $pairs, after [expr {[clock seconds] - $started}] s"
if {!$pairs} {
  give_up "no pair of registers joined by a path"
}
set skew 0.0
foreach kind {"top to top" "top to tile" "tile to top" "tile to tile"} {
  if {![dict exists $worst_pair $kind]} {
    give_up "no register pair from $kind"
  }
  lassign [dict get $worst_pair $kind] value launch capture
  puts [format "skew %s: %.1f ps from %s to %s" $kind [expr {$value * 1e12}] $launch $capture]
  if {abs($value) > abs($skew)} {
    set skew $value
    set worst [list $launch $capture]
  }
}
lassign $worst_cross value launch capture
if {$launch ne ""} {
  puts [format "between clocks: %.1f ps from %s to %s" [expr {$value * 1e12}] $launch $capture]
}
lassign $worst launch capture
report level_skew_ns_$corner [ns [expr {abs($skew)}]] [expr {abs($skew) <= $level_skew_limit}] \
  [format "%.1f ps of skew across both levels from %s to %s, over the 100 ps limit" \
    [expr {$skew * 1e12}] $launch $capture]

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
