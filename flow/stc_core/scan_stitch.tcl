# SCAN CHAINS
# The tile chains 0 to 127 are wired in the RTL. Here the top's own clk
# flip-flops are cut into 40 horizontal bands by their placed height, each
# chained from west to east between scan_in and scan_out of the same index,
# and its aclk flip-flops form chain 168. SDFH has only QN, so every stage
# inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 250
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# The port or cell that drives a net, looking through buffers and inverters.
proc driving {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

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

proc scan_output {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

# Chains the flip-flops in order between a scan_in port and its scan_out.
proc stitch {flops index port_buffer} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set in_net [$scan_in getNet]
  remove_idle_loads $in_net
  set net [odb::dbNet_create $block "scan_in_net_$index"]
  add_buffer "scan_in_buffer_$index" $port_buffer $in_net $net $scan_in
  [[lindex $flops 0] findITerm SI] connect $net

  for {set i 1} {$i < [llength $flops]} {incr i} {
    [[lindex $flops $i] findITerm SI] connect [scan_output [lindex $flops [expr {$i - 1}]]]
  }

  # The tie that held the port low goes.
  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $out_net
  remove_dead_drivers $old_net
  add_buffer "scan_out_buffer_$index" $port_buffer [scan_output [lindex $flops end]] $out_net $scan_out
}

# FLIP-FLOPS BY CLOCK
set clk_flops {}
set aclk_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [driving [[$inst findITerm CLK] getNet]] kind clock
  lassign [$inst getLocation] x y
  switch -- "$kind $clock" {
    "port clk" { lappend clk_flops [list $inst $x $y] }
    "port aclk" { lappend aclk_flops [list $inst $x $y] }
    default { utl::error FLW 970 "[$inst getName] is clocked by neither clk nor aclk." }
  }
  lassign [driving [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in {rst_n aresetn}} {
    lappend first_stages $inst
  }
}

# CHAINS
set clk_ports {}
for {set index 128} {$index < 168} {incr index} {
  lappend clk_ports [list $index [lindex [pin_centre [$block findBTerm "scan_in\[$index\]"]] 1]]
}
set clk_ports [lsort -integer -index 1 $clk_ports]
set clk_flops [lsort -integer -index 2 [lsort -integer -index 1 $clk_flops]]
set chain_count [llength $clk_ports]
set flop_count [llength $clk_flops]
if {$flop_count > $chain_count * $chain_limit || $flop_count < $chain_count} {
  utl::error FLW 971 "$flop_count clk flip-flops do not fit $chain_count chains of 1 to $chain_limit."
}
if {[llength $aclk_flops] > $chain_limit || [llength $aclk_flops] == 0} {
  utl::error FLW 972 "[llength $aclk_flops] aclk flip-flops do not fit one chain of $chain_limit."
}

set chains [dict create]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set band [lsort -integer -index 1 [lrange $clk_flops $start [expr {$end - 1}]]]
  set start $end
  dict set chains [lindex $clk_ports $chain 0] [lmap flop $band {lindex $flop 0}]
}
dict set chains 168 [lmap flop [lsort -integer -index 1 $aclk_flops] {lindex $flop 0}]

# SYNCHRONIZERS
# The second stage of each reset synchronizer follows its first stage in the
# chain, so the first stage drives nothing but the second, and no chain ends
# on a first stage.
foreach first $first_stages {
  set second ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [driving [[$inst findITerm D] getNet]] kind source
    if {$kind eq "cell" && $source eq $first} {
      set second $inst
    }
  }
  if {$second eq ""} {
    utl::error FLW 973 "No second stage found after synchronizer stage [$first getName]."
  }
  dict for {index flops} $chains {
    dict set chains $index [lsearch -all -inline -not -exact $flops $second]
  }
  dict for {index flops} $chains {
    set position [lsearch -exact $flops $first]
    if {$position >= 0} {
      dict set chains $index [linsert $flops [expr {$position + 1}] $second]
    }
  }
  utl::info FLW 974 "Synchronizer [$first getName] is followed by [$second getName]."
}

set longest 0
dict for {index flops} $chains {
  if {[llength $flops] > $chain_limit} {
    utl::error FLW 975 "Chain $index holds [llength $flops] flip-flops."
  }
  set longest [expr {max($longest, [llength $flops])}]
  stitch $flops $index $port_buffer
}
global_connect
utl::info FLW 976 "Stitched $flop_count clk and [llength $aclk_flops] aclk flip-flops into [dict size $chains] chains of at most $longest."
