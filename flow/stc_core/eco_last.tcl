# ROUTED ECO, THIRD AND FOURTH ROUNDS
# Repairs the few paths that the round before left short, on its extracted
# layout. It changes no clock net but the last wire to a register alone at the
# end of a long clock wire. The fourth round runs this script again on the
# third round's layout (flow/stc_core/rules.mk). In run stc_core-11 the second
# round's route, with the untouched nets inside their old guides, left 5 setup
# endpoints in the pruning unit (-11.7 ps), one hold endpoint at SS (-3.5 ps,
# op_act[490]) and one pin 2.2 ps over the slew limit
# (u_operand_skew.act_q[527]/D, whose untouched input wire came out 3.1 fF
# longer).
#
# Every net that this round does not touch keeps its guides and its wires
# (keep_wires, eco_close.tcl), and setup is repaired by threshold-voltage swaps
# alone, which change no pin shape, so that their nets keep their wires too.
# Two runs of this round show why:
# - run stc_core-13 kept only the guides. The route of untouched pruning-unit
#   nets inside them moved stage-3 setup paths by about 25 ps (-25.1 ps at SS
#   on u_prune.candidate_carry_s3, where the round had read +10 ps).
# - run stc_core-14 kept the wires of untouched nets, but the repair's sizing
#   and pin swaps touched the 19-load net of place11546 through one of its
#   loads, and its new route put 37 ps more wire delay ahead of _59239_ on the
#   same path (-31.9 ps at SS). The repair had timed that net on a placement
#   estimate once a load changed.
#
# Reads the final database of the variant in STC_CORE_ECO_SOURCE (eco2 for the
# third round, eco3 for the fourth) and writes 5_route.odb and 5_route.sdc of
# its own variant, from which the flow's final stage and GDS run again.
source flow/stc_core/eco_open.tcl

# SETUP BY THRESHOLD-VOLTAGE SWAPS
# The cells of each flavour share their layout but for the implant layers, so
# a swap leaves every wire in place and eco_close.tcl treats the swapped cells'
# nets as untouched. Each pass takes every path to an endpoint with less than
# 10 ps of setup slack and moves each logic cell on it one flavour faster (R to
# L, L to SL); flip-flops and clock cells keep theirs. The resizer times a
# swapped cell's nets on a placement estimate, so after each pass the
# extracted parasitics are read again, and the next pass times the wires that
# the layout keeps. At most 4 passes. No net is split or joined before the
# passes end, so that every net still matches its extracted parasitics.
# repair_timing with only its swap move (-sequence vt_swap), run ahead of any
# other repair in the session, stopped with a segmentation fault in the
# global router's net callback on its first swap.
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::source_dir/6_final.spef
  }
}
proc faster_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set vt_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {$wns >= 10.0} break
  set cells [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 10.0]
  foreach end $ends {
    # The path, listed from its end, runs from the clock source through the
    # tree to the launching flip-flop: only the cells after that flip-flop
    # are taken, and none that is marked dont_touch.
    set launched 0
    foreach pin [lreverse [[$end path] pins]] {
      # Ports have no cell.
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell ref_name]
      if {[dict exists $registers [get_full_name $cell]]} {
        set launched 1
        continue
      }
      if {$launched && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        dict set cells [get_full_name $cell] $lib_cell
      }
    }
  }
  set swapped 0
  dict for {name lib_cell} $cells {
    set faster [faster_flavour $lib_cell]
    if {$faster eq "" || ![llength [get_lib_cells -quiet */$faster]]} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    incr swapped
  }
  incr vt_swaps $swapped
  read_extracted
  set after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  utl::info FLW 978 [format "ECO: setup pass %d: %d endpoints under 10 ps, %d cells one flavour faster; WNS %.1f to %.1f ps at SS on the extracted wires." \
    $pass [llength $ends] $swapped $wns $after]
  if {$swapped == 0} break
}

# REGISTERS ALONE AT THE END OF A LONG CLOCK WIRE
# The first round (eco.tcl) splits each band leaf whose registers see more
# than 55 ps of clock slew at SS, if it drives at least 4 registers. A register
# alone at the end of a long clock wire is left as it is. In the release-1.3
# run the tree builder hung prune_out_valid 168 um from its south-band leaf.
# The clock tree stage's repair_design split that wire with two buffers
# (max_length12913, wire12912), whose last wire, 81 um, put the register's
# clock pin at 87.3 ps at SS. Sign-off read 85.2 ps at TT, against 60.
# u_clk_reset.sync_first (73.0 ps, behind wire12908) and
# u_clk_reset.rst_n_copies[11] (63.9 ps) were the other two such pins.
# Each register clock pin over 55 ps at SS on a net with fewer than 4
# registers gets a BUFx4 of its own beside it, as the first round does for the
# registers hung on trunk nets. The long wire then ends at the buffer's input,
# which the data limit holds. The register's clock comes one buffer later,
# which the hold repair below times. This comes after the swap passes, since
# it splits a net.
set clock_sinks 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew <= 55.0} continue
  set net [get_nets -of_objects $pin]
  set count 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $load]]]} {
      incr count
    }
  }
  if {$count >= 4} {
    utl::warn FLW 916 [format "ECO: %s at %.1f ps of clock slew shares its net with %d registers, and keeps it." \
      [get_full_name $pin] $slew $count]
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name eco_clock_sink_[incr clock_sinks] -net_name eco_clock_sink
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  [sta::sta_to_db_inst $buffer] setLocation [expr {$x - 500}] $y
  utl::info FLW 915 [format "ECO: %s at %.1f ps of clock slew: %s beside it, %.1f ps after." \
    [get_full_name $pin] $slew [get_full_name $buffer] [get_property $pin slew_max_rise]]
}

# SLEW AND HOLD
# These insert buffers, so the nets that they split are rerouted. Slew is
# repaired with 20% margin on slew and capacitance.
source flow/stc_core/hold_padding.tcl
repair_design -slew_margin 20 -cap_margin 20

# LONG WIRES OVER THE SLEW LIMIT
# repair_design leaves some load pins over the limit on the extracted
# parasitics: in run stc_core-12, u_operand_skew.act_q[527]/D read 322.2 ps
# before and after it, at the end of net6985, 151 um of wire from the
# BUFx12f input buffer of op_act[527]. Each load pin still over its limit gets
# a buffer of its own halfway along the line from its net's driver.
#
# The pins within 20 ps under the limit get one too, since the round's route
# changes the extracted load of nets that it does not touch: in the release-1.2
# run, net3442 (from the buffer at op_act[795]), which this round did not
# touch, came out at 34.2 fF instead of 32.2 fF, and its load place12169/A went
# from under the limit to 326.4 ps. For the report, the design's limit is set
# 20 ps under the worst pin's limit, and set back to that limit after it.
set slew_limit [sta::max_slew_check_limit]
set_max_transition [expr {$slew_limit - 20.0}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_buffers 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    utl::warn FLW 979 "ECO: $name at $slew ps of slew is not a load pin, and keeps it."
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 979 "ECO: $name at $slew ps of slew has no single driving pin, and keeps it."
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x0 y0
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x1 y1
  set buffer_name eco_slew_[incr slew_buffers]
  insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name $buffer_name -net_name eco_slew
  # The new buffer, whose name insert_buffer may number, now drives the pin.
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  [sta::sta_to_db_inst $buffer] setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  utl::info FLW 998 "ECO: $name at $slew ps of slew: [get_full_name $buffer] halfway from [get_full_name $driver]."
}

# HOLD AT THE INPUT PORTS
# Flat timing of both levels counts the port budgets from the mean clock
# arrival over the registers of both levels, which at SS lies 5.9 ps ahead of
# the mean over the top's own registers that this SDC uses (release run:
# op_act[336] +5.4 ps here, -0.5 ps flat). Every input path within 8 ps more
# than the hold margin at SS therefore gets a BUFx2 between its port and the
# port's buffer. Only the two short nets at the port are routed again. A
# buffer beside the register (run stc_core-16) split the long input net
# instead, and its new route lost more delay than the buffer added.
set port_hold_target [expr {$::env(STC_CORE_HOLD_MARGIN) + 8.0}]
set port_ends {}
foreach end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -corner slow \
               -group_path_count 100 -endpoint_path_count 1 -slack_max $port_hold_target] {
  set pins [lreverse [[$end path] pins]]
  lappend port_ends [list [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [get_property $end slack]]
}
set port_buffers 0
foreach port_end $port_ends {
  lassign $port_end port endpoint slack
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -corner slow] 0] slack]
  set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction==input"]
  if {$setup < 50.0 || [llength $loads] != 1} {
    utl::warn FLW 917 [format "ECO: input %s at %.1f ps of hold at SS keeps its path (%d loads, %.1f ps of setup)." \
      $port $slack [llength $loads] $setup]
    continue
  }
  set port_buffer [get_cells -of_objects $loads]
  lassign [[sta::sta_to_db_inst $port_buffer] getLocation] x y
  insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_port_hold -net_name eco_port_net
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $loads] -filter "direction==output"]]
  [sta::sta_to_db_inst $buffer] setLocation $x $y
  incr port_buffers
  set after [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -corner slow] 0] slack]
  utl::info FLW 918 [format "ECO: input %s at %.1f ps of hold at SS: %s ahead of %s, %.1f ps after." \
    $port $slack [get_full_name $buffer] [get_full_name $port_buffer] $after]
}
utl::info FLW 919 "ECO: $port_buffers input paths under $port_hold_target ps of hold at SS got a buffer at the port."

# HOLD AT THE TILES' INPUTS
# Up to run stc_core-17 this repair gave the checks at the tiles' clock pins
# 4 ps of hold uncertainty more than the SDC's 8, since the tile's fast view
# then read hold at its data inputs up to 7.2 ps better than flat timing (run
# stc_core-12). The views written since run stc_tile-05 agree with flat timing
# to 3.3 ps at FF on run stc_core-17's layouts, within the repair's margin.
# On that layout with those views, the 4 ps would have put 310 tile-input
# endpoints under the margin at FF, with 878 ps of hold to add, against 84
# endpoints and 106 ps without them, where the top's hold buffers already
# take 7.48% of its cell area against 8%. So the repair keeps the SDC's
# uncertainty at the tiles too.
repair_timing -hold -hold_margin $::env(STC_CORE_HOLD_MARGIN) -max_buffer_percent 2

set keep_wires 1
source flow/stc_core/eco_close.tcl
