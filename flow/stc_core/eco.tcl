# ROUTED ECO
# Balances the band clock trees and repairs the slew, setup and hold misses left
# on the routed top, on its extracted parasitics, and routes the top again from
# its global-route guides. Reads the final database of the
# base run and writes 5_route.odb and 5_route.sdc of the eco variant, from
# which the flow's final stage and GDS run again.
#
# The functional constraints are read, so scan_en is held low and the scan
# enable pins, which only the flow's constraints time at speed, take no repair.
# The tile inputs that miss hold (scan_in, rst_n, a_in_data) are checked in
# both modes alike.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(STC_CORE_ECO_SOURCE)
set target_dir $::env(RESULTS_DIR)
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/stc_core/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
# Routed nets are timed as extracted. Each net that the ECO makes or changes is
# estimated from placement: with the extracted parasitics alone the repair
# timed new nets without wire (EST-0027), so long nets that it split still
# missed the slew limit after routing (9 pins after the ECO of run stc_core-04).
# Estimating every net before reading the parasitics stops insert_buffer with
# EST-0104.
est::set_parasitics_src placement
# The platform estimates clock wires at 51 ohm/um; the tree runs on M6 and M7.
# With that default, the clock nets that the delay buffers below change read up
# to 124 ps late on a copy of run stc_core-06.
set_wire_rc -clock -layer M6
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set block [ord::get_db_block]

source flow/stc_core/clock_arrival.tcl
source flow/stc_core/reports.tcl
stc_core_timing_report $::env(REPORTS_DIR)/6_eco_before.rpt "before the ECO"

# The state of every instance, to find what the repair touched.
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

remove_fillers
set before [instance_state]
global_route -start_incremental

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
source flow/stc_core/hold_padding.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 2 -skip_gate_cloning -skip_buffer_removal -max_buffer_percent 1
repair_timing -hold -hold_margin $::env(STC_CORE_HOLD_MARGIN) -max_buffer_percent 2

# Only new and resized cells move: the others are locked while the placer
# legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# What the ECO touched: new, resized or moved instances and their nets.
set after [instance_state]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched $name
  }
}
set nets [dict create]
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# The whole top is routed again from the global-route guides: every signal net
# loses its wires. The incremental route, with only the touched nets and their
# neighbours' nets rewired, stopped with DRT-1231 (a pin without access point)
# on pins of untouched cells in three of four attempts (run stc_core-06 twice,
# run stc_core-07's second attempt, on u_result_stage.g_row[1].u_convert.
# fine_shift[0]/D); the router then, called again in the same session with all
# wires taken up, stalled at 1,226 violations. A route of the whole top from its
# guides converged in run stc_core-06 in 2,399 s.
utl::info FLW 980 "ECO: [llength $touched] instances new, resized or moved, on [dict size $nets] nets."
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::info FLW 984 "ECO: wires of all $rewired signal nets taken up; the whole top is routed again."
global_route -end_incremental
write_db $target_dir/5_eco_placed.odb

# ROUTE
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $target_dir/5_route.odb
file copy -force $source_dir/5_route.sdc $target_dir/5_route.sdc
