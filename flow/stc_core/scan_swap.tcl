# SCAN FLIP-FLOPS
# As in the tile: every DFFHQN of the top becomes the SDFH of the same drive
# and flavour with SE on scan_en, swapped in the database because scan_replace
# crashes on this platform. SI stays open until the chains are stitched after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 960 "Port scan_en not found."
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx$drive$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 961 "No scan flip-flop SDFHx$drive$suffix for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable_net
  incr swapped
}

# A flip-flop of another kind would stay off the chains.
if {[llength $others]} {
  utl::error FLW 962 "[llength $others] sequential cells have no scan swap: [lrange $others 0 9]"
}
utl::info FLW 963 "Swapped $swapped flip-flops for scan flip-flops."
