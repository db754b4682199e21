# Run from the project root as:
#   sta -threads 4 -no_init -no_splash -exit scripts/flat_timing.tcl
# with CORNER set to slow or fast. TILE_NETLIST, TILE_SPEF, CORE_NETLIST and
# CORE_SPEF name other inputs than the flow's routed results. ESTIMATE=1 times
# the top without its parasitics, which can never pass. SPOIL takes the words
# spef (one tile's parasitics left out) and clock (one tile clocked late).
set failed 0
set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set estimate [expr {[setting ESTIMATE 0] ne "0"}]
set spoil [setting SPOIL ""]

proc give_up {reason} {
  puts "CHECK FAIL flat_timing_$::corner: $reason"
  exit 1
}

# Slack and skew figures are printed in ns. Without the top's parasitics a
# check that holds is only an estimate, and the run must not read as a pass.
proc report {name value passed reason} {
  global failed estimate
  if {$estimate} {
    set name ${name}_estimate
  }
  puts [format "FIGURE %s %.4f" $name $value]
  if {!$passed} {
    puts "CHECK FAIL $name: $reason"
    set failed 1
  } elseif {$estimate} {
    puts "estimate: $name holds only without the top's parasitics"
  } else {
    puts "CHECK PASS $name"
  }
}

proc information {name value} {
  if {$::estimate} {
    set name ${name}_estimate
  }
  puts [format "FIGURE %s %.4f" $name $value]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# INPUTS
set results build/stc_tile/results/asap7/stc_tile/base
set tile_netlist [setting TILE_NETLIST $results/6_final.v]
set tile_spef [setting TILE_SPEF $results/6_final.spef]
set results build/stc_core/results/asap7/stc_core/base
set core_netlist [setting CORE_NETLIST $results/6_final.v]
set core_spef [setting CORE_SPEF $results/6_final.spef]
set sdc constraints/stc_core/$mode.sdc

if {![dict exists {slow SS fast FF} $corner]} {
  give_up "CORNER is $corner, not slow or fast"
}
set needed [list $tile_netlist $tile_spef $core_netlist $sdc]
if {$estimate} {
  puts "estimate: the top is timed without parasitics, so no check here can pass"
} else {
  lappend needed $core_spef
}
foreach path $needed {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set, so the ASAP7 Liberty cannot be found"
}

# LIBERTY
# The platform's lists for the corner, in every flavour that the design uses.
set process [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach file [list \
    asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib] {
    if {![file readable $library_dir/$file] || [catch {read_liberty $library_dir/$file} message]} {
      give_up "cannot read Liberty $file"
    }
  }
}

# NETLISTS
if {[catch {read_verilog $tile_netlist; read_verilog $core_netlist; link_design stc_core} message]} {
  give_up "the netlists do not link: $message"
}

# TILES
# Row r, column c is g_row[r].g_col[c].u_tile. Row 0 is the north row, so a
# tile's south neighbour is in row r + 1 and its east neighbour in column c + 1.
set tiles [dict create]
foreach cell [get_cells -quiet -filter "ref_name == stc_tile" *] {
  set name [get_full_name $cell]
  if {![regexp {^g_row\[([0-9]+)\]\.g_col\[([0-9]+)\]\.u_tile$} $name -> row column]
      && ![regexp {^u_tile_r([0-9]+)_c([0-9]+)$} $name -> row column]} {
    give_up "no row and column in the tile name $name"
  }
  if {$row > 3 || $column > 3 || [dict exists $tiles $row,$column]} {
    give_up "$name takes position ($row, $column), which is outside the array or taken"
  }
  if {![get_property $cell is_hierarchical]} {
    give_up "$name is a black box, so the tile netlist did not link"
  }
  dict set tiles $row,$column $name
}
if {[dict size $tiles] != 16} {
  give_up "expected 16 instances of stc_tile, found [dict size $tiles]"
}

proc owner {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_row\[[0-9]+\]\.g_col\[[0-9]+\]\.u_tile|u_tile_r[0-9]+_c[0-9]+)/} $name -> tile]} {
    return $tile
  }
  return ""
}

proc pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

set neighbours {}
dict for {position name} $tiles {
  lassign [split $position ,] row column
  foreach {other direction} [list [expr {$row}],[expr {$column + 1}] east [expr {$row + 1}],[expr {$column}] south] {
    if {[dict exists $tiles $other]} {
      lappend neighbours [list $name [dict get $tiles $other] $direction]
    }
  }
}

# PARASITICS
# Every copy of the tile reads the same extraction under its own instance.
# Both levels are read from copies with their coupling capacitance grounded
# (scripts/ground_spef.py): with read_spef -path, OpenSTA counts only part of
# a tile's coupling, where each level's sign-off counts all of it.
set grounded_dir [setting GROUNDED_DIR build/checks/flat-spef-$corner]
file mkdir $grounded_dir
proc grounded {spef name} {
  set copy $::grounded_dir/$name
  if {[catch {exec python3 scripts/ground_spef.py $spef $copy} message]} {
    give_up "scripts/ground_spef.py $spef failed: $message"
  }
  puts $message
  return $copy
}
set tile_spef [grounded $tile_spef stc_tile.spef]
if {!$estimate} {
  set core_spef [grounded $core_spef stc_core.spef]
}
if {!$estimate && [catch {read_spef $core_spef} message]} {
  give_up "read_spef $core_spef failed: $message"
}
set left_out [dict get $tiles 1,1]
dict for {position name} $tiles {
  if {"spef" in $spoil && $name eq $left_out} {
    puts "spoiled: no parasitics for $name"
    continue
  }
  if {[catch {read_spef -path $name $tile_spef} message]} {
    give_up "read_spef -path $name failed: $message"
  }
}

# Drivers of nets without loads, such as the tree's dummy loads, need none.
proc loaded {pin_name} {
  if {[llength [get_pins -quiet $pin_name]]} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  } elseif {[llength [get_ports -quiet $pin_name]]} {
    set net [get_nets -quiet $pin_name]
  } else {
    give_up "report_parasitic_annotation names $pin_name, which is not found"
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [get_property $other direction] eq "input"} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

puts "design and parasitics read after [expr {[clock seconds] - $started}] s"

# Drivers without parasitics are counted on each side of the tile boundary.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  give_up "report_parasitic_annotation printed no count of unannotated drivers"
}
set missing_tile 0
set missing_top 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> pin_name] && [loaded $pin_name]} {
    if {[owner $pin_name] ne ""} {
      incr missing_tile
    } else {
      incr missing_top
    }
    if {$missing_tile + $missing_top <= 10} {
      puts "no parasitics: $pin_name"
    }
  }
}
puts "parasitics: $unannotated drivers unannotated and $partial partially, [expr {$missing_tile + $missing_top}] of the first with loads, $missing_tile of them inside tiles"
if {$estimate} {
  set missing $missing_tile
} else {
  set missing [expr {$missing_tile + $missing_top}]
}
if {$missing + ($estimate ? 0 : $partial) > 0} {
  puts "CHECK FAIL parasitics_$corner: $missing drivers with loads have no parasitics and $partial have some loads without"
  set failed 1
} elseif {$estimate} {
  puts "estimate: parasitics_$corner covers the tiles only"
} else {
  puts "CHECK PASS parasitics_$corner"
}

# CONSTRAINTS
# The sign-off SDC of the mode, read with the tree built so that its port
# budgets count from the mean arrival. Note that the mean is taken over the
# registers of both levels here, while the top's sign-off leaves the tiles out.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "read_sdc $sdc failed: $message"
}
set_propagated_clock [all_clocks]
puts "constraints read after [expr {[clock seconds] - $started}] s"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin_name
    puts "port budgets of $clock count from $pin_name"
  }
}

# SPOILED CLOCK
# The wires into one tile's clock pin are given 500 ps more delay, past both
# skew limits and the setup and hold margins of its hops. With 300 ps, and the
# same tile's parasitics left out, the tile-to-tile setup of run stc_core-12
# (285.5 ps of slack at SS) no longer failed. OpenSTA here has no
# set_annotated_delay, so the arcs are set directly.
if {"clock" in $spoil} {
  set late [dict get $tiles 1,1]
  set scene [sta::cmd_scene]
  set delayed 0
  foreach pin [get_pins -of_objects [get_nets [pattern $late]/clk]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      foreach arc [$edge timing_arcs] {
        sta::set_arc_delay $edge $arc $scene all [expr {[$edge arc_delay $arc $scene max] + 500e-12}]
        incr delayed
      }
    }
    $edges finish
  }
  puts "spoiled: $delayed wire arcs into the clock of $late delayed by 500 ps"
}

# WHOLE CORE
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup > 1e-3 || $hold > 1e-3} {
  give_up "no constrained path, so the SDC or the clocks did not take"
}
report flat_setup_ns_$corner [ns $setup] [expr {$setup >= 0}] \
  [format "worst setup slack %.1f ps" [expr {$setup * 1e12}]]
report flat_hold_ns_$corner [ns $hold] [expr {$hold >= 0}] \
  [format "worst hold slack %.1f ps" [expr {$hold * 1e12}]]
information flat_setup_tns_ns_$corner [ns [sta::total_negative_slack_cmd max]]
information flat_hold_tns_ns_$corner [ns [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}

# ACROSS THE TILE BOUNDARY
# Paths are told apart by their registers. A second -through on the same
# net never matches in OpenSTA, so a hop is found from the registers of one
# tile through the input pins of the next.
set tile_inputs {}
set tile_outputs {}
set inputs_of [dict create]
dict for {position name} $tiles {
  foreach pin [get_pins [pattern $name]/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend tile_outputs $pin
    } elseif {[get_full_name $pin] ne "$name/clk"} {
      lappend tile_inputs $pin
      dict lappend inputs_of $name $pin
    }
  }
}

set top_starts [all_inputs -no_clocks]
set starts_in [dict create]
foreach pin [all_registers -clock_pins] {
  set tile [owner [get_full_name $pin]]
  if {$tile eq ""} {
    lappend top_starts $pin
  } else {
    dict lappend starts_in $tile $pin
  }
}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[owner [get_full_name $pin]] eq ""} {
    lappend top_ends $pin
  }
}

# The worst path of one kind, reported in full, as its slack, start and end.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  sta::report_path_end $end
  set start [[[$end path] start_path] pin]
  return [list [$end slack] [get_full_name $start] [get_full_name [$end pin]]]
}

foreach side {max min} check {setup hold} {
  set found [worst $side -from $top_starts -through $tile_inputs]
  if {![llength $found]} {
    give_up "no $check path from the top into a tile"
  }
  lassign $found slack start end
  report top_tile_${check}_ns_$corner [ns $slack] [expr {$slack >= 0}] \
    [format "%.1f ps from %s to %s" [expr {$slack * 1e12}] $start $end]

  set found [worst $side -through $tile_outputs -to $top_ends]
  if {![llength $found]} {
    give_up "no $check path from a tile into the top"
  }
  lassign $found slack start end
  report tile_top_${check}_ns_$corner [ns $slack] [expr {$slack >= 0}] \
    [format "%.1f ps from %s to %s" [expr {$slack * 1e12}] $start $end]
}

puts "boundary paths timed after [expr {[clock seconds] - $started}] s"

# NEIGHBOURING TILES
# Each of the 24 east and south hops is timed on its own, so a hop with no
# path at all shows a wiring or naming fault. A path end lives only until the
# next search, so the worst hop is searched again for its report.
proc hop {side from to} {
  return [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -from [dict get $::starts_in $from] -through [dict get $::inputs_of $to]]
}

foreach side {min max} check {hold setup} {
  set worst_slack 1.0
  foreach neighbour $neighbours {
    lassign $neighbour from to direction
    set ends [hop $side $from $to]
    if {![llength $ends]} {
      give_up "no $check path from $from to its $direction neighbour $to"
    }
    set slack [[lindex $ends 0] slack]
    puts [format "%s %s to %s: %.1f ps" $check $from $to [expr {$slack * 1e12}]]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_neighbour $neighbour
    }
  }
  lassign $worst_neighbour from to direction
  sta::report_path_end [lindex [hop $side $from $to] 0]
  report tile_tile_${check}_ns_$corner [ns $worst_slack] [expr {$worst_slack >= 0}] \
    [format "%.1f ps from %s to its %s neighbour %s" [expr {$worst_slack * 1e12}] $from $direction $to]
}

source [file join [file dirname [info script]] level_skew.tcl]
puts "done after [expr {[clock seconds] - $started}] s"

if {$estimate} {
  puts "estimate: the top had no parasitics, so this run is no sign-off"
  exit [expr {$failed ? 1 : 2}]
}
exit $failed
