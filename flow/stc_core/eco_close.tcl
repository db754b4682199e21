# ROUTED ECO: CLOSING
# Shared by the three rounds. Legalizes what the round placed or resized,
# routes the top again, the untouched nets inside their old guides, and writes
# 5_route.odb and 5_route.sdc of the round's variant.
# A round that sets keep_wires (the third) keeps the wires of every untouched
# net, signal nets too, so that the router lays out only the touched nets and
# the untouched paths keep the parasitics that the round read. Such a round
# also counts a cell whose flavour alone changed as untouched: the flavours of
# a cell share their layout but for the implant layers, so its wires still
# fit. The router's DRT-1231 on an untouched pin is handled at the route below.
if {![info exists keep_wires]} {
  set keep_wires 0
}
proc footprint {master} {
  if {$::keep_wires} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
  }
  return $master
}

# Only new and resized cells move: the others are locked while the placer
# legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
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
set swapped 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $state 1 end]
        && [footprint [lindex [dict get $before $name] 0]] eq [footprint [lindex $state 0]]} {
      incr swapped
      continue
    }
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
# Nets whose pins changed although their cells did not: a removed buffer's
# loads join its input net.
set after_nets [net_state]
dict for {name pins} $after_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
utl::info FLW 980 "ECO: [llength $touched] instances new, resized or moved, $removed removed; [dict size $nets] nets touched."
if {$keep_wires} {
  utl::info FLW 914 "ECO: $swapped instances changed flavour only, and their nets keep their wires."
}
# The touched nets, for the comparison of the parasitics before and after
# the round (scripts/eco_moved.py).
set handle [open $::env(REPORTS_DIR)/6_eco_touched_nets.txt w]
puts $handle [join [lsort [dict keys $nets]] \n]
close $handle

# ROUTE GUIDES
# Every net that the round did not touch keeps the global-route guides of the
# layout that the round read, so that the detailed router lays it out as
# before and the paths that the round left alone keep the parasitics that it
# read. A new global route of the whole top gives the touched nets their
# guides. Without this, run stc_core-09's second round routed every net from
# new guides, and untouched paths moved by up to 35 ps (op_act[479] from +18.6
# to -16.6 ps of hold at FF, 27.9 ps of it on its data wires).
#
# Untouched clock nets keep their wires as well; the router accepted them
# (run stc_core-10). Every other signal net loses its wires and is routed
# again inside its guides. Keeping the wires of all untouched nets stopped
# the router with DRT-1231 (a pin without access point) on pins of untouched
# cells in three of four attempts (run stc_core-06 twice, run stc_core-07's
# second attempt, on u_result_stage.g_row[1].u_convert.fine_shift[0]/D),
# and in each route attempt of run stc_core-18's first round.
set guides [dict create]
set rewired 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set untouched [expr {![dict exists $nets $name]}]
  if {$untouched} {
    set rows {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend rows [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $rows]} {
      dict set guides $name $rows
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$untouched && ($keep_wires || [$net getSigType] eq "CLOCK")} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr rewired
}
utl::info FLW 984 "ECO: wires of $rewired signal nets taken up; $kept untouched [expr {$keep_wires ? {} : {clock }}]nets keep theirs; [dict size $guides] untouched nets keep their guides."

# The global route, with the global-route stage's arguments and layer
# adjustment. The incremental global route that the ECO kept open before,
# from the first change to here, spent over 38 minutes in maze routing after
# the second round had removed 1,582 buffers and was stopped; a whole global
# route takes about 83 s (run stc_core-08's global-route stage).
global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
set restored 0
dict for {name rows} $guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach row $rows {
    lassign $row layer via_layer x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    incr restored
  }
}
utl::info FLW 977 "ECO: $restored guides of [dict size $guides] untouched nets restored over the new global route."
write_db $target_dir/5_eco_placed.odb

# ROUTE
# With untouched wires kept, the router can stop with DRT-1231 (a pin without
# access point) on a pin of an untouched cell. Each time, the signal nets of
# that cell lose their wires and the route starts again, at most 8 times. The
# error that the router raises holds only its code, so the pin is read from
# the round's log.
set_thread_count $::env(NUM_CORES)
set attempts 0
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1} message]} {
  if {!$keep_wires || [incr attempts] > 8 || ![string match *DRT-1231* $message]} {
    error $message
  }
  # The log reaches its file through a pipe.
  after 5000
  set handle [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins]} {
    error "ECO: the router stopped with $message, and $route_log names no pin without access point"
  }
  # The database keeps the escapes of bracketed names, and the log may not.
  set pin [lindex $pins end]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: the router stopped with $message at $pin, whose instance is not found"
  }
  set taken {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend taken [$net getName]
    }
  }
  utl::warn FLW 999 "ECO: route attempt $attempts stopped at $pin without access point; wires of [llength $taken] nets taken up ([join $taken {, }]), route again."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $target_dir/5_route.odb
file copy -force $source_dir/5_route.sdc $target_dir/5_route.sdc
