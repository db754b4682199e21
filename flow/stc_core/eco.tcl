# ROUTED ECO
# Repairs the slew, setup and hold misses left on the routed top, on its extracted
# parasitics, and routes only what changed. Reads the final database of the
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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/stc_core/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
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

# BAND TAPS ON EXTRACTED PARASITICS
# The band trees come out faster routed than at global route, by 46 ps on
# average against 27 ps for the tile pins, and unevenly: in run stc_core-06 the
# band means were 506.5 (east) to 543.6 ps (north) against 562.1 ps for the
# tiles' registers, which left hold misses into the tiles and the skew across
# both levels near 100 ps. Each band tap gets the delay buffers, in front of
# its input and beside it, that bring its mean nearest the tiles' registers.
# A BUFx4 there adds about 26 ps (27 ps at the tree on placement parasitics).
source flow/stc_core/clock_balance.tcl
source flow/stc_core/tile_clock_pins.tcl
set stc_core_insertion [stc_core_tile_insertion]
set insertion [expr {([stc_core_tile_insertion max_clock_tree_path] + [stc_core_tile_insertion min_clock_tree_path]) / 2.0}]
set pin_mean [stc_core_mean [lmap pin [stc_core_tile_clock_pins] {get_property $pin arrival_max_rise}]]
set target [expr {$pin_mean + $insertion}]
set dbu [$block getDbUnitsPerMicron]
foreach band {west north south east} {
  set mean [stc_core_mean [stc_core_sink_arrivals [get_nets clk_band_$band]]]
  set missing [expr {int(round(($target - $mean) / 26.0))}]
  utl::info FLW 983 [format "ECO: clk_band_%s mean %.1f ps against %.1f ps, %d delay buffers." \
    $band $mean $target [expr {max(0, $missing)}]]
  set tap [$block findInst htree_${band}_tap]
  lassign [$tap getLocation] x y
  for {set index 1} {$index <= $missing} {incr index} {
    set input [get_full_name [get_nets -of_objects [get_pins htree_${band}_tap/A]]]
    insert_buffer -net $input -load_pins [get_pins htree_${band}_tap/A] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu) - 2.0 * $index}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_${band}_delay_$index -net_name eco_${band}_delay
  }
}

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

# Each net on a new, resized or moved instance loses its wires, so that the
# router joins its pins again.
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
# The router fails on pins of untouched cells beside a new one whose access
# the old wires now block (DRT-1231, act_data[361]/SE beside a hold buffer in
# the first attempt, data_stage[442]/D of u_operand_skew in run stc_core-06).
# The signal nets of every cell within 3 um across and two rows up or down of
# a touched cell lose their wires too, and keep their guides.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / 270}] $inst
}
set margin_x 3000
set neighbours 0
foreach name $touched {
  set box [[$block findInst $name] getBBox]
  set row [expr {[$box yMin] / 270}]
  foreach index [list [expr {$row - 2}] [expr {$row - 1}] $row [expr {$row + 1}] [expr {$row + 2}]] {
    if {![dict exists $rows $index]} continue
    foreach other [dict get $rows $index] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $margin_x || [$near xMin] > [$box xMax] + $margin_x} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
utl::info FLW 982 "ECO: $neighbours more nets of neighbouring cells rewired."

set rewired 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
utl::info FLW 980 "ECO: [llength $touched] instances new, resized or moved; wires of $rewired nets taken up."
global_route -end_incremental
write_db $target_dir/5_eco_placed.odb

# ROUTE
set_thread_count $::env(NUM_CORES)
# A pin that loses its access points stops the router (DRT-1231). Its net
# loses its wires too, and the router starts again, at most twice.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  set handle [open $::env(LOG_DIR)/6_eco.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {$message ne "DRT-1231" || $attempt == 3 || ![llength $pins]} {
    error $message
  }
  set pin [lindex $pins end]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  utl::warn FLW 984 "ECO: $pin has no access point; wires of [$net getName] taken up, routing again."
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $target_dir/5_route.odb
file copy -force $source_dir/5_route.sdc $target_dir/5_route.sdc
