# INPUT HOLD-BUFFER TRIM
# The operand and pruning inputs get their hold delay at the clock-tree stage,
# where the band trees are timed on placement estimates, and again at global
# route. After the routed ECO of run stc_core-08 op_act[154] kept 5 hold
# buffers and 151 ps of hold slack at FF, and missed setup at SS by 76.4 ps,
# since each buffer there adds about 40 ps at SS for 15 ps at FF.
#
# On the routed database each input port's buffer chain is walked to the first
# net that fans out or ends on a non-buffer. The hold buffers on it are removed,
# one at a time, while the port's hold slack at FF less the delay that each
# removal takes away stays at or above the margin. On a port that misses the
# setup goal the slowest buffers at SS go first, elsewhere the fastest at FF, so
# that the most buffers go where setup does not need them gone.
#
# A buffer's delay is read from its input pin to the next pin of the chain, so
# it holds the wire behind it. Removing it joins its two nets on the driver in
# front, whose delay grows by the wire it takes on: the estimate of the hold
# slack after the trim lies under the true one, and that of the setup slack
# over it.

# Buffers of the chain from an input port, each as {cell input_pin next_pin}.
proc stc_core_input_chain {port} {
  set chain {}
  # A port's net carries its name.
  set net [get_nets [get_full_name $port]]
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects $net]] > 1} {
      break
    }
    set load [lindex $loads 0]
    if {[llength $chain]} {
      lset chain end 2 $load
    }
    set cell [get_cells -of_objects $load]
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      break
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      break
    }
    lappend chain [list $cell $load ""]
  }
  # The last buffer's next pin is the chain's end; a buffer whose output fans
  # out has none, and stays.
  if {[llength $chain] && [lindex $chain end 2] eq ""} {
    set chain [lrange $chain 0 end-1]
  }
  return $chain
}

# The delay from pin a to pin b, early (min) or late (max), the larger of rise
# and fall.
proc stc_core_pin_delay {a b side} {
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $b arrival_${side}_$edge] - [get_property $a arrival_${side}_$edge])}]
  }
  return $delay
}

# The hold buffers to remove: {port cells hold_before hold_after setup_before setup_after}
# for every port with at least one.
proc stc_core_input_trim_plan {ports hold_margin setup_goal} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set plan {}
  foreach port $ports {
    set chain [stc_core_input_chain $port]
    set candidates {}
    foreach link $chain {
      lassign $link cell input next
      if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} {
        continue
      }
      lappend candidates [list $cell [stc_core_pin_delay $input $next min] [stc_core_pin_delay $input $next max]]
    }
    if {![llength $candidates]} {
      continue
    }
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {$setup < $setup_goal} {
      set candidates [lsort -real -decreasing -index 2 $candidates]
    } else {
      set candidates [lsort -real -increasing -index 1 $candidates]
    }
    set removed {}
    set hold_after $hold
    set setup_after $setup
    foreach candidate $candidates {
      lassign $candidate cell early late
      if {$hold_after - $early < $hold_margin} {
        continue
      }
      set hold_after [expr {$hold_after - $early}]
      set setup_after [expr {$setup_after + $late}]
      lappend removed $cell
    }
    if {[llength $removed]} {
      lappend plan [list [get_full_name $port] $removed $hold $hold_after $setup $setup_after]
    }
  }
  return $plan
}

# Removes a buffer by hand: its loads move to the net in front of it, and its
# output net goes with it. The resizer's remove_buffers stopped with GRT-0703
# (no routing segment at the pin position) under the incremental global route
# that the ECO then kept open.
proc stc_core_remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[llength [$out_net getBTerms]]} {
    utl::error FLW 997 "$name drives a port, so it stays."
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
