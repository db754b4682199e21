source flow/stc_core/clock_arrival.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/stc_core/clock_balance.tcl
source flow/stc_core/tile_clock_pins.tcl

# TILE PINS
# The H-tree of clock_htree.tcl drives them; the tree builder built only the
# band trees below their taps and the aclk tree.
set pins {}
foreach pin [stc_core_tile_clock_pins] {
  lappend pins [get_property $pin arrival_max_rise]
}
set pin_mean [stc_core_mean $pins]
utl::info FLW 964 [format "H-tree: tile clock pins from %.1f to %.1f ps." \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]

# BAND REGISTERS
# Each band tree's branches are evened out first, then its tap is delayed
# until the mean arrival of its registers at SS meets the mean of the tiles'
# registers: the tile pin plus the tile's mean register insertion delay at the
# pins' slew.
set insertion [stc_core_tile_register_insertion]
set target [expr {$pin_mean + $insertion}]

# Delay buffers in front of the loads of a clock net, at (x, y) um, until the
# mean of the arrivals that $measure returns is within half a buffer of the
# target. Each round inserts seven tenths of the buffers still missing and
# measures what they added, since a buffer adds more or less than the 25 ps
# first assumed: buffers 2 um apart added 27 ps each, and the first one at the
# aclk pin less, because it also takes the tree's load off the port's driver.
# In the first attempts ten buffers overshot the west band by 23 ps, and a
# step taken from one buffer overshot aclk by 195 ps.
proc stc_core_delay_tap {net loads x y measure target name} {
  set mean [stc_core_mean [{*}$measure]]
  utl::info FLW 961 [format "%s: mean arrival %.1f ps before the delay, target %.1f ps." $name $mean $target]
  set step 25.0
  set count 0
  for {set round 1} {$round <= 8} {incr round} {
    set missing [expr {int(round(($target - $mean) / $step))}]
    if {$missing <= 0} {
      break
    }
    set missing [expr {max(1, int(0.7 * $missing))}]
    for {set index 0} {$index < $missing} {incr index} {
      # A step of 2 um between buffers keeps their nets from crowding one spot.
      insert_buffer -net $net -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {$x + 2.0 * $count}] $y] -buffer_name ${name}_[incr count] -net_name $name
      set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [stc_core_mean [{*}$measure]]
    set step [expr {min(40.0, max(15.0, ($mean - $previous) / $missing))}]
  }
  utl::info FLW 962 [format "%s: %d delay buffers, mean arrival %.1f ps against %.1f ps." \
    $name $count $mean $target]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latest 0.0
foreach band {west north south east} {
  stc_core_balance_clock clk_band_$band 0.97 25.0
  set latest [expr {max($latest, [stc_core_mean [stc_core_sink_arrivals [get_nets clk_band_$band]]])}]
}

# Where a band's registers come later than the tiles', the H-tree trunk takes
# the delay instead.
proc stc_core_tile_pin_arrivals {} {
  return [lmap pin [stc_core_tile_clock_pins] {get_property $pin arrival_max_rise}]
}
if {$latest > $target + 12.5} {
  lassign [[$block findInst htree_trunk] getLocation] x y
  stc_core_delay_tap [get_full_name [get_nets -of_objects [get_pins htree_trunk/A]]] [get_pins htree_trunk/A] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] stc_core_tile_pin_arrivals \
    [expr {$latest - $insertion}] clk_trunk_delay
  set pin_mean [stc_core_mean [stc_core_tile_pin_arrivals]]
  set target [expr {$pin_mean + $insertion}]
}

foreach band {west north south east} {
  set tap [get_pins htree_${band}_tap/A]
  lassign [[$block findInst htree_${band}_tap] getLocation] x y
  stc_core_delay_tap [get_full_name [get_nets -of_objects $tap]] $tap [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [list stc_core_sink_arrivals [get_nets clk_band_$band]] $target clk_${band}_delay
}

# ACLK
# The aclk tree is built alone and is shorter than the band registers' tree.
# Buffers at the aclk pin bring the mean arrival of its registers to that of
# the clk registers at SS.
set aclk_pin [$block findBTerm aclk]
set pin_box [$aclk_pin getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[$pin_box yMin] / double($dbu) - 6.0}]
set aclk_net [[$aclk_pin getNet] getName]
stc_core_delay_tap $aclk_net [get_pins -of_objects [get_nets $aclk_net] -filter "direction==input"] $x $y \
  {stc_core_register_arrivals aclk} [stc_core_mean [stc_core_register_arrivals clk]] aclk_delay

# PORT BUDGETS ON THE BUILT TREE
# The flow's SDC was written before the tree. Read with the tree built, the
# port delays count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(STC_CORE_SDC)
source constraints/stc_core/scan_enable.sdc
estimate_parasitics -placement

# REPAIR
# Setup is repaired at the slow corner and hold at both. Slew and capacitance
# keep 20% margin, because the long operand input wires came out over the slew
# limit after extraction (run stc_core-04).
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
source flow/stc_core/hold_padding.tcl
detailed_placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/stc_core/reports.tcl
stc_core_timing_report $::env(REPORTS_DIR)/4_stc_core_timing.rpt "clock tree"
stc_core_clock_report $::env(REPORTS_DIR)/4_stc_core_clock.rpt
