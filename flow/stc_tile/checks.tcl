# PLACEMENT CHECKS
# The run stops on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro, an unconnected supply or a broken scan chain.
proc stc_tile_checks {sdc_file} {
  set block [ord::get_db_block]
  set failures {}

  # Constraints
  # The committed SDC is read again, because the flow's own copy is written
  # back by OpenSTA and no longer shows a name that matched nothing.
  utl::teeStringBegin
  set status [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    lappend failures "reading $sdc_file failed: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend failures "$sdc_file: [string trim $line]"
    }
  }

  # Endpoints
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
      lappend failures "check_setup: $finding"
    }
  }

  # Macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend failures "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # Supplies
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr unconnected] <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are not connected"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend failures "supply net $name is missing"
      continue
    }
    if {![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
      lappend failures "supply net $name has no grid or no pins"
    }
  }

  lappend failures {*}[stc_tile_chain_failures]
  set ::stc_tile_check_failures $failures

  if {[llength $failures]} {
    foreach failure $failures {
      puts "Check failed: $failure"
    }
    utl::error FLW 940 "[llength $failures] placement checks failed."
  }
  utl::info FLW 941 "Constraints, endpoints, macros, supplies and scan chains checked."
}

# SCAN CHAINS
# Each chain must run from scan_in[k] through SI and QN pins, and through
# nothing but buffers and inverters between them, to scan_out[k]. Every scan
# flip-flop must sit on exactly one chain of at most 62.
proc stc_tile_scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

proc stc_tile_chain_failures {} {
  set block [ord::get_db_block]
  set failures {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops $inst 0
    }
  }

  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set chain "scan_in\[$index\]"
    set net [$bterm getNet]
    set length 0
    while 1 {
      set loads [stc_tile_scan_loads $net]
      if {[llength $loads] != 1} {
        lappend failures "chain $chain: [llength $loads] scan loads after $length flip-flops"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        if {[$load getName] ne "scan_out\[$index\]"} {
          lappend failures "chain $chain ends at [$load getName]"
        }
        break
      }
      set flop [$load getInst]
      if {[dict get $flops $flop]} {
        lappend failures "chain $chain meets [$flop getName] a second time"
        break
      }
      dict set flops $flop 1
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend failures "chain $chain stops at [$flop getName], whose QN is open"
        break
      }
    }
    if {$length > 62} {
      lappend failures "chain $chain holds $length flip-flops"
    }
  }

  set missed 0
  dict for {flop on_chain} $flops {
    if {!$on_chain} {
      incr missed
    }
  }
  if {$missed} {
    lappend failures "$missed scan flip-flops are on no chain"
  }
  return $failures
}
