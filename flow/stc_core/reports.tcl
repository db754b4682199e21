# TIMING SUMMARY
# Setup and hold at each corner, the worst endpoints and paths, and the
# electrical violators.
proc stc_core_timing_report {file stage} {
  set channel [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $channel $line
    utl::info FLW 971 $line
  }
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $file
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# CLOCK ARRIVALS
# The late arrival at the top's own registers of each clock, and at the tiles'
# clock pins, where each tile adds its own insertion delay.
proc stc_core_clock_report {file} {
  set channel [open $file w]
  puts $channel [format "%-10s %9s %9s %9s %9s" sinks count mean min max]
  foreach clock {clk aclk} {
    set arrivals [stc_core_register_arrivals $clock]
    set line [format "%-10s %9d %9.1f %9.1f %9.1f" "$clock regs" [llength $arrivals] [stc_core_mean $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $channel $line
    utl::info FLW 972 "Clock arrival (ps): $line"
  }
  set pins {}
  foreach tile [get_cells -filter "ref_name==stc_tile"] {
    foreach pin [get_pins -of_objects $tile] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend pins [get_property $pin arrival_max_rise]
        puts $channel [format "  %-32s %9.1f" [get_full_name $pin] [lindex $pins end]]
      }
    }
  }
  set line [format "%-10s %9d %9.1f %9.1f %9.1f" "tile pins" [llength $pins] [stc_core_mean $pins] \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  puts $channel $line
  utl::info FLW 972 "Clock arrival (ps): $line"
  close $channel

  report_clock_latency >> $file
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
}
