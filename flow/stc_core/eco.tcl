# ROUTED ECO, FIRST ROUND
# Balances the band clock trees and repairs the slew, setup and hold misses left
# on the routed top, on its extracted parasitics, and routes the top again from
# a new global route (eco_close.tcl). Reads the final database of the
# base run and writes 5_route.odb and 5_route.sdc of the eco variant, from
# which the flow's final stage and GDS run again. The clock nets that this
# round changes are timed on placement estimates until they are routed, so the
# second round (eco_data.tcl) repairs the data paths again on them routed.
#
# The functional constraints are read, so scan_en is held low and the scan
# enable pins, which only the flow's constraints time at speed, take no repair.
# The tile inputs that miss hold (scan_in, rst_n, a_in_data) are checked in
# both modes alike.
source flow/stc_core/eco_open.tcl

# CLOCK SINKS ON TRUNK NETS
# The tree builder hung six registers on trunk nets, which drive other clock
# buffers: five reset copies and the prune event register. u_sequencer.prune_event, placed in the channel between tile
# columns 1 and 2, hangs on a level-5 net 120 um from its driver: 127 ps of
# clock slew at TT against 60, and 67 ps before the mean arrival at SS. Each
# such register gets a buffer of its own beside it.
set sinks 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set trunk 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [string match "BUF*" [[[$other getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  if {!$trunk || [string match "*leaf*" [$net getName]]} continue
  lassign [$inst getLocation] x y
  insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name clock_sink_[incr sinks] -net_name clock_sink
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  $buffer setLocation [expr {$x - 500}] $y
  utl::info FLW 981 "[$inst getName] hung on clock net [$net getName]: [$buffer getName] beside it."
}

# BAND TREES ON EXTRACTED PARASITICS
# The band trees come out faster routed than at global route, by 46 ps on
# average against 27 ps for the tile pins, and unevenly: in run stc_core-06 the
# band means were 506.5 (east) to 543.6 ps (north) against 562.1 ps for the
# tiles' registers, and within each band the leaf nets' mean arrivals spread
# over 50 to 75 ps (east 476.7 to 525.4 ps). That left hold misses into the
# tiles, the port registers 53.4 ps apart and the skew across both levels near
# 100 ps. The leaves with the longest wires reached 79.8 ps of clock slew at SS
# (67.9 ps at TT against 60).
source flow/stc_core/clock_balance.tcl
source flow/stc_core/tile_clock_pins.tcl
set stc_core_insertion [stc_core_tile_insertion]
set insertion [stc_core_tile_register_insertion]
set pin_mean [stc_core_mean [lmap pin [stc_core_tile_clock_pins] {get_property $pin arrival_max_rise}]]
set eco_target [expr {$pin_mean + $insertion}]
set dbu [$block getDbUnitsPerMicron]

# A BUFx4 in front of a clock buffer adds about 24 ps at SS (23.2 ps in the
# delay chains of run stc_core-06, 26.1 ps in front of a BUFx12).
set eco_step 24.0

# Leaf nets: the nets that drive registers' clock pins, in the four band trees.
proc eco_band_leaves {net} {
  set leaves {}
  set registers 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[stc_core_is_dummy $cell]} continue
    if {[stc_core_is_buffer $cell]} {
      lappend leaves {*}[eco_band_leaves [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } else {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves [get_full_name $net]
  }
  return $leaves
}

proc eco_register_pins {net} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[stc_core_is_dummy $cell] || [stc_core_is_buffer $cell]} continue
    lappend pins $pin
  }
  return $pins
}

proc eco_leaf_report {label} {
  foreach band {west north south east} {
    set means {}
    set slew 0
    foreach leaf [eco_band_leaves [get_nets clk_band_$band]] {
      set pins [eco_register_pins $leaf]
      lappend means [stc_core_mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
      set slew [tcl::mathfunc::max $slew {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    }
    set arrivals [stc_core_sink_arrivals [get_nets clk_band_$band]]
    utl::info FLW 985 [format "ECO %s: clk_band_%s registers mean %.1f ps (%.1f to %.1f), %d leaf nets with means %.1f to %.1f ps, clock slew up to %.1f ps at SS." \
      $label $band [stc_core_mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $slew]
  }
}
eco_leaf_report before

# Each leaf net whose registers see more than 55 ps of clock slew at SS is
# split: its registers are halved along the longer side of their spread, and
# each half gets a BUFx8 of its own at its centre, driven by the leaf's driver.
# Upsizing the leaf driver to BUFx16f in the first attempt of run stc_core-07
# left 60.9 ps at TT on u_prune.block_q[665]/CLK, since the slew there comes
# from the leaf's wire (15.5 fF for 30 registers), not from its driver. The
# split leaves are later by about one buffer, which the balance below takes in.
set split 0
foreach band {west north south east} {
  foreach leaf [eco_band_leaves [get_nets clk_band_$band]] {
    set pins [eco_register_pins $leaf]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    if {$slew <= 55.0 || [llength $pins] < 4} continue
    set points {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend points [list $x $y $pin]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
      set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]) / $dbu}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]) / $dbu}]
      insert_buffer -net $leaf -load_pins [lmap point $group {lindex $point 2}] -buffer_cell BUFx8_ASAP7_75t_L \
        -location [list $cx $cy] -buffer_name eco_clock_split_[incr split] -net_name eco_clock_split
    }
    utl::info FLW 986 [format "ECO: %s (%d registers) at %.1f ps of clock slew split in two." \
      $leaf [llength $pins] $slew]
  }
}

# Each leaf net needs round((target - mean) / step) delay buffers. Every
# branch of a band tree takes in front of its buffer the least that the leaves
# below it need, less what the branches above it took already, from the band
# tap down, so that each leaf's mean lands within half a buffer of the tiles'
# registers with the fewest buffers.
proc eco_demand {net} {
  global eco_demand eco_target eco_step
  set demand ""
  set arrivals {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[stc_core_is_dummy $cell]} continue
    if {[stc_core_is_buffer $cell]} {
      set child [eco_demand [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
      dict set eco_demand [get_full_name $cell] $child
      if {$child ne "" && ($demand eq "" || $child < $demand)} {
        set demand $child
      }
    } else {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals]} {
    set own [expr {max(0, int(round(($eco_target - [stc_core_mean $arrivals]) / $eco_step)))}]
    if {$demand eq "" || $own < $demand} {
      set demand $own
    }
  }
  return $demand
}

proc eco_delay {cell count} {
  global eco_delays
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $cell]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set input [get_pins -of_objects $cell -filter "direction==input"]
  # West of the cell, or east of it near the die's west edge.
  set pitch [expr {$x / double($dbu) - 2.0 * $count < 1.0 ? 2.0 : -2.0}]
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins [list $input] \
      -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu) + $pitch * $index}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_clock_delay_[incr eco_delays] -net_name eco_clock_delay
  }
}

proc eco_apply {net taken} {
  global eco_demand
  set children {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[stc_core_is_buffer $cell] && [dict exists $eco_demand [get_full_name $cell]]} {
      lappend children $cell
    }
  }
  foreach cell $children {
    set demand [dict get $eco_demand [get_full_name $cell]]
    if {$demand eq ""} continue
    eco_delay $cell [expr {$demand - $taken}]
    eco_apply [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] $demand
  }
}

set eco_delays 0
foreach band {west north south east} {
  set eco_demand [dict create]
  set tap [get_cells htree_${band}_tap]
  set demand [eco_demand [get_nets clk_band_$band]]
  utl::info FLW 983 [format "ECO: clk_band_%s tap takes %d delay buffers against a target of %.1f ps." \
    $band $demand $eco_target]
  eco_delay $tap $demand
  eco_apply [get_nets clk_band_$band] $demand
}
utl::info FLW 987 "ECO: $split clock leaf buffers for split leaves, $eco_delays clock delay buffers inserted."
eco_leaf_report after

# REPAIR
# Setup to 8 ps, as in the second round (eco_data.tcl).
source flow/stc_core/hold_padding.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 8 -skip_gate_cloning -skip_buffer_removal -max_buffer_percent 1
repair_timing -hold -hold_margin $::env(STC_CORE_HOLD_MARGIN) -max_buffer_percent 2

source flow/stc_core/eco_close.tcl
