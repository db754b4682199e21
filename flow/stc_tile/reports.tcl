# TIMING SUMMARY
# Setup and hold at each corner, then the worst paths and the electrical
# violators.
proc stc_tile_timing_report {file stage} {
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
# Insertion delay at each corner, and how far the registers on port paths sit
# from the mean arrival that the port budgets count from. The arrivals are
# measured as the port budgets measure them, midway between early and late.
proc stc_tile_clock_report {file} {
  # The SDC that the flow writes back no longer reads the arrival procedures.
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set latencies [dict get [::clock_arrival::latencies] clk]

  # Registers on port paths
  # scan_en and test_mode are held by case analysis in both sign-off modes.
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_full_name $port] ni {clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }

  # Arrivals by corner
  set all {}
  set ports {}
  dict for {pin corners} $latencies {
    set instance [get_full_name [$pin instance]]
    dict for {corner seconds} $corners {
      set time [sta::time_sta_ui $seconds]
      dict lappend all $corner $time
      if {[dict exists $port_registers $instance]} {
        dict lappend ports $corner $time
      }
    }
  }

  set channel [open $file w]
  puts $channel [format "%-7s %9s %9s %9s %9s %9s %9s %9s" corner registers mean min max \
    port_regs port_min port_max]
  dict for {corner times} $all {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_times [dict get $ports $corner]
    set line [format "%-7s %9d %9.1f %9.1f %9.1f %9d %+9.1f %+9.1f" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $port_times] \
      [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]]
    puts $channel $line
    utl::info FLW 972 "Clock arrival (ps): $line"
  }
  puts $channel "Port register columns are offsets from the mean."
  close $channel

  report_clock_latency -include_internal_latency >> $file
  report_clock_skew -setup -include_internal_latency >> $file
  report_clock_skew -hold -include_internal_latency >> $file
}
