# SCAN CHAINS
# The flip-flops are cut into one horizontal band per chain by their placed
# height, and each band is chained from west to east, since scan_in enters on
# the west edge and scan_out leaves on the east edge. SDFH has only QN, so
# every stage inverts. The tile has no synchronizer, so any flip-flop may end
# a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 62
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes buffers and ties that drive nothing, back from a net.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] > 1} {
      return
    }
    set upstream [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Drops the cells on a port's net that drive nothing, such as a buffer that
# buffer_ports put on an unread input.
proc remove_idle_loads {net} {
  set idle {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set used 0
    foreach pin [$inst getITerms] {
      set output [$pin getNet]
      if {[$pin isOutputSignal] && $output ne "NULL"} {
        if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
          set used 1
        }
      }
    }
    if {!$used} {
      lappend idle $inst
    }
  }
  foreach inst $idle {
    foreach pin [$inst getITerms] {
      set output [$pin getNet]
      if {[$pin isOutputSignal] && $output ne "NULL"} {
        $pin disconnect
        odb::dbNet_destroy $output
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Places a buffer inside the core, level with a pin.
proc add_buffer {name master input output pin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# FLIP-FLOPS AND PORTS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
      utl::error FLW 930 "scan_in\[$index\] has no scan_out\[$index\]."
    }
    lappend chains [list $bterm $out [lindex [pin_centre $bterm] 1]]
  }
}
set chain_count [llength $chains]
set flop_count [llength $flops]
if {!$chain_count} {
  utl::error FLW 931 "No scan_in ports."
}
if {$flop_count > $chain_count * $chain_limit} {
  utl::error FLW 932 "$flop_count flip-flops do not fit in $chain_count chains of $chain_limit."
}
if {$flop_count < $chain_count} {
  utl::error FLW 933 "$flop_count flip-flops are too few for $chain_count chains."
}

# BANDS
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set chains [lsort -integer -index 2 $chains]
set start 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set band [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
  set start $end
  set longest [expr {max($longest, [llength $band])}]
  lassign [lindex $chains $chain] scan_in scan_out

  # Port to first SI, through a buffer at the pin.
  set first [lindex $band 0 0]
  set in_net [$scan_in getNet]
  remove_idle_loads $in_net
  set net [odb::dbNet_create $block "scan_in_net_$chain"]
  add_buffer "scan_in_buffer_$chain" $port_buffer $in_net $net $scan_in
  [$first findITerm SI] connect $net

  # QN to the next SI.
  for {set i 1} {$i < [llength $band]} {incr i} {
    set previous [lindex $band [expr {$i - 1}] 0]
    set output [$previous findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$previous getName]_scan"]
    }
    [[lindex $band $i 0] findITerm SI] connect [$output getNet]
  }

  # Last QN to the port, through a buffer at the pin. The tie that held the
  # port low goes.
  set last [lindex $band end 0]
  set output [$last findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$last getName]_scan"]
  }
  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $scan_out connect $out_net
  remove_dead_drivers $old_net
  add_buffer "scan_out_buffer_$chain" $port_buffer [$output getNet] $out_net $scan_out
}
global_connect
utl::info FLW 934 "Stitched $flop_count scan flip-flops into $chain_count chains of at most $longest."
