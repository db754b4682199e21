# ROUTED ECO: CLOSING
# Shared by both rounds. Legalizes what the round placed or resized, routes the
# top again and writes 5_route.odb and 5_route.sdc of the round's variant.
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
# The whole top is routed again from new global-route guides: every signal net
# loses its wires. The incremental route, with only
# the touched nets and their neighbours' nets rewired, stopped with DRT-1231 (a
# pin without access point) on pins of untouched cells in three of four
# attempts (run stc_core-06 twice, run stc_core-07's second attempt, on
# u_result_stage.g_row[1].u_convert.fine_shift[0]/D); the router then, called
# again in the same session with all wires taken up, stalled at 1,226
# violations. A route of the whole top from its guides converged in run
# stc_core-06 in 2,399 s.
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
utl::info FLW 980 "ECO: [llength $touched] instances new, resized or moved, on [dict size $nets] nets; $removed removed."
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
# A new global route of the whole top, with the global-route stage's
# arguments and layer adjustment, gives the guides. The incremental global
# route that the ECO kept open before, from the first change to here, spent
# over 38 minutes in maze routing after the second round had removed 1,582
# buffers and was stopped; a whole global route takes about 83 s (run
# stc_core-08's global-route stage).
global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
write_db $target_dir/5_eco_placed.odb

# ROUTE
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $target_dir/5_route.odb
file copy -force $source_dir/5_route.sdc $target_dir/5_route.sdc
