source flow/stc_core/clock_arrival.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/stc_core/clock_balance.tcl
stc_core_balance_clock clk 0.97 40.0

source flow/stc_core/tile_clock_pins.tcl
stc_core_balance_tile_pins 40.0

# ACLK BALANCE
# The aclk tree is built alone and is shorter than the clk tree, whose
# registers wait for the tiles' insertion delay. Buffers at the aclk pin bring
# the mean arrival of its registers to within half a buffer of the clk
# registers' at SS.
set aclk_pin [[ord::get_db_block] findBTerm aclk]
set pin_box [$aclk_pin getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[$pin_box yMin] / double($dbu) - 6.0}]

set clk_mean [stc_core_mean [stc_core_register_arrivals clk]]
set aclk_mean [stc_core_mean [stc_core_register_arrivals aclk]]
utl::info FLW 961 [format "Mean register arrival before balancing: clk %.1f ps, aclk %.1f ps." $clk_mean $aclk_mean]

set step 40.0
set count 0
for {set round 1} {$round <= 3} {incr round} {
  set missing [expr {int(round(($clk_mean - $aclk_mean) / $step))}]
  if {$missing <= 0} {
    break
  }
  for {set index 0} {$index < $missing} {incr index} {
    insert_buffer -net [[$aclk_pin getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name aclk_delay_[incr count] -net_name aclk_delay
  }
  estimate_parasitics -placement
  set previous $aclk_mean
  set aclk_mean [stc_core_mean [stc_core_register_arrivals aclk]]
  set step [expr {($aclk_mean - $previous) / $missing}]
}
utl::info FLW 962 [format "%d delay buffers at the aclk pin: clk %.1f ps, aclk %.1f ps." $count $clk_mean $aclk_mean]

# PORT BUDGETS ON THE BUILT TREE
# The flow's SDC was written before the tree. Read with the tree built, the
# port delays count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(STC_CORE_SDC)
estimate_parasitics -placement

# REPAIR
# Setup is repaired at the slow corner and hold at both.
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
