# ROUTED ECO: OPENING
# Shared by both rounds (eco.tcl, eco_data.tcl). Reads the database, the
# functional constraints and the extracted parasitics of the variant named in
# STC_CORE_ECO_SOURCE and takes up the fillers. The round's changes follow;
# eco_close.tcl legalizes, routes and writes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(STC_CORE_ECO_SOURCE)
set target_dir $::env(RESULTS_DIR)
read_db $source_dir/6_final.odb
# The parasitics come before the constraints, as in the final stage's timing
# and in sign-off: the SDC takes the port budgets from the register nearest
# the mean clock arrival (at_mean_arrival), which it picks when it is read.
# Read ahead of the parasitics, the SDC picked that register on unextracted
# wires, and on the second round's layout of the release-1.2 run the ECO's
# reference arrived 8.6 ps later at FF than the final stage's (314.7 against
# 306.1 ps), so that the third round read op_act[198] at +2.3 ps of hold where
# the final stage read -6.3 ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/stc_core/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
# Routed nets are timed as extracted. Each net that the ECO makes or changes is
# estimated from placement: with the extracted parasitics alone the repair
# timed new nets without wire (EST-0027), so long nets that it split still
# missed the slew limit after routing (9 pins after the ECO of run stc_core-04).
# Estimating every net before reading the parasitics stops insert_buffer with
# EST-0104.
est::set_parasitics_src placement
# The platform estimates clock wires at 51 ohm/um; the tree runs on M6 and M7.
# With that default, the clock nets that the first round's delay buffers change read up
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

# The pins of every signal net, to find the nets whose pins the repair changed
# without touching their cells, such as a net that a removed buffer's loads
# join.
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set before [instance_state]
set before_nets [net_state]
