# PLACED TIMING
# Slow corner with scan flip-flops, clock gates, derates and uncertainty in,
# and ideal clocks.
set report $::env(REPORTS_DIR)/3_stc_tile_timing.rpt
set block [ord::get_db_block]

set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set slack [sta::worst_slack_scene [sta::find_scene slow] max]
set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set summary [format "cells %d, scan flip-flops %d, SLVT %.1f%%, cell area %.1f um2, core %.1f um2, utilization %.1f%%, WNS %.1f ps, TNS %.1f ps at the slow corner" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $cell_area $core_area [expr {100.0 * $cell_area / $core_area}] \
  [sta::time_sta_ui $slack] [sta::time_sta_ui $tns]]
utl::info FLW 950 $summary

set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
