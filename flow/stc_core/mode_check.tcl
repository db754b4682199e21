# One mode's constraints on one stage's database, at SS alone, as sign-off
# reads them: every name must match, check_setup must be clean, and a placed
# database is timed with ideal clocks.
set mode $::env(STC_CORE_MODE)
set database $::env(STC_CORE_DATABASE)
set sdc constraints/stc_core/$mode.sdc
set report $::env(REPORTS_DIR)/${database}_$mode.rpt

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$database.odb

# A warning while reading is a name that matched nothing or a command that
# did not take.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  utl::error FLW 950 "$sdc: $message"
}
set warnings [regexp -all -line {^\[WARNING} $messages]
if {$warnings} {
  utl::error FLW 951 "$sdc: $warnings warnings while reading."
}

sta::redirect_file_begin $report
set clean [check_setup -verbose]
sta::redirect_file_end
if {!$clean} {
  puts [exec cat $report]
  utl::error FLW 952 "$sdc leaves paths unchecked on $database, see $report."
}

# PLACED TIMING
if {[regexp {^[3-9]_} $database]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  sta::redirect_file_append_begin $report
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  sta::redirect_file_end
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 954 [format "%s at SS on %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps." \
    $mode $database $setup_wns $setup_tns $hold_wns]
}
utl::info FLW 953 "$sdc checked on $database, report in $report."
