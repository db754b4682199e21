source [file join [file dirname [info script]] handoff_common.tcl]
set check_name views_timing_[setting CORNER]
set started [clock seconds]

set view [setting VIEW]
set corner [setting CORNER]
set core_netlist [setting CORE_NETLIST]
set core_spef [setting CORE_SPEF]
set sdc [setting SDC]
set out [setting OUT]
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "CORNER is $corner, not slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set inputs [list $core_netlist $core_spef $sdc]
if {$view eq "liberty"} {
  set tile_liberty [setting TILE_LIBERTY]
  lappend inputs $tile_liberty
} elseif {$view eq "flat"} {
  set tile_netlist [setting TILE_NETLIST]
  set tile_spef [setting TILE_SPEF]
  lappend inputs $tile_netlist $tile_spef
} else {
  give_up "VIEW is $view, not liberty or flat"
}
readable $inputs

proc pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# DESIGN
foreach file [platform_liberty $process] {
  if {[catch {read_liberty $file} message]} {
    give_up "cannot read Liberty $file: $message"
  }
}
if {$view eq "liberty"} {
  if {[catch {read_liberty $tile_liberty} message]} {
    give_up "cannot read the tile's view $tile_liberty: $message"
  }
  set netlists [list $core_netlist]
} else {
  set netlists [list $tile_netlist $core_netlist]
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    give_up "read_verilog $netlist failed: $message"
  }
}
if {[catch {link_design stc_core} message]} {
  give_up "the netlists do not link: $message"
}

set cells [dict create]
foreach cell [get_cells -quiet -filter "ref_name == stc_tile" *] {
  dict set cells [get_full_name $cell] $cell
}
set tiles [lsort [dict keys $cells]]
if {[llength $tiles] != 16} {
  give_up "expected 16 instances of stc_tile, found [llength $tiles]"
}
foreach tile $tiles {
  set hierarchical [get_property [dict get $cells $tile] is_hierarchical]
  if {$hierarchical != ($view eq "flat")} {
    give_up "$tile is [expr {$hierarchical ? {a module} : {a Liberty cell}}] in the $view view"
  }
}

# PARASITICS
if {[catch {read_spef $core_spef} message]} {
  give_up "read_spef $core_spef failed: $message"
}
if {$view eq "flat"} {
  foreach tile $tiles {
    if {[catch {read_spef -path $tile $tile_spef} message]} {
      give_up "read_spef -path $tile failed: $message"
    }
  }
}

# Both views read the same written SDC, so their port budgets count from the
# same reference register.
if {[catch {read_sdc $sdc} message]} {
  give_up "read_sdc $sdc failed: $message"
}

# Clock reconvergence pessimism removal is off in both views. OpenSTA's slack
# at an inner pin, which the flat view reads, can carry the credit of another
# path: on run stc_core-17's layout at SS, g_row[0].g_col[0].u_tile/w_in_last
# reached the load input505/A, whose slack read 291.4 ps while the worst path
# through it had 236.9 ps; without the credit both read 229.8 ps. The credit
# of a path across a tile pin comes from the top's clock tree alone, since the
# path's two registers sit on the two sides of the pin, so it is the same in
# both views and leaving it out changes no difference that this check takes.
sta::set_crpr_enabled 0
if {[sta::crpr_enabled]} {
  give_up "clock reconvergence pessimism removal did not switch off"
}
puts "$view view read after [expr {[clock seconds] - $started}] s"

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup > 1e-3 || $hold > 1e-3} {
  give_up "no constrained path, so the SDC or the clocks did not take"
}
puts [format "%s view, %s: worst setup %.1f ps, worst hold %.1f ps" $view $corner \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# SLACK AT EACH TILE PIN
# In the Liberty view a tile pin is a cell pin with its own slack. In the flat
# view it is a hierarchical pin without a timing node, so its slack is taken
# at the cells that its net reaches on the far side: inside the tile for an
# input, outside it for an output. Every path through those cells passes the
# pin, because the net has its only driver on the near side.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

proc far_side_loads {tile pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  set inward [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set pins [[lindex $net 0] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || [get_property $other direction] ne "input"} {
      continue
    }
    set inside [string equal -length [string length $tile/] $tile/ [string map {\\ ""} [get_full_name $other]]]
    if {$inside == $inward} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

set handle [open $out w]
puts $handle "view $view corner $corner"
set written 0
foreach tile $tiles {
  foreach pin [get_pins [pattern $tile]/*] {
    set name [get_full_name $pin]
    if {$view eq "liberty"} {
      set setup [slack_text [get_property $pin slack_max]]
      set hold [slack_text [get_property $pin slack_min]]
    } else {
      set setup none
      set hold none
      foreach load [far_side_loads $tile $pin] {
        foreach side {setup hold} property {slack_max slack_min} {
          set value [slack_text [get_property $load $property]]
          if {$value ne "none" && ([set $side] eq "none" || $value < [set $side])} {
            set $side $value
          }
        }
      }
    }
    puts $handle "$name [get_property $pin direction] $setup $hold"
    incr written
  }
}
close $handle
puts "$written tile pins written to $out after [expr {[clock seconds] - $started}] s"
