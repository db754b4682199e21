# CHECKS ON A BAD DATABASE
# Each fault is planted in the globally placed tile, and the placement checks
# must stop on it. The clean database must pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
source flow/stc_tile/checks.tcl

set fault $::env(STC_TILE_FAULT)
set block [ord::get_db_block]
set sdc_file $::env(STC_TILE_SDC)
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}

switch $fault {
  clean {
  }
  sdc {
    set sdc_file $::env(OBJECTS_DIR)/fault.sdc
    set channel [open $sdc_file w]
    puts $channel "source $::env(STC_TILE_SDC)"
    puts $channel {set_load 4 [get_ports w_out_spare]}
    close $channel
    set expected "port 'w_out_spare' not found"
  }
  endpoint {
    [$flop findITerm CLK] disconnect
    set expected "unconstrained endpoints"
  }
  macro {
    read_lef $::env(PLATFORM_DIR)/lef/fakeram7_64x21.lef
    set master [[ord::get_db] findMaster fakeram7_64x21]
    set macro [odb::dbInst_create $block $master stray_macro]
    $macro setLocation -5000 -5000
    $macro setPlacementStatus PLACED
    set expected "macro stray_macro lies outside the core"
  }
  supply {
    set inst [lindex [$block getInsts] 100]
    [$inst findITerm VDD] disconnect
    set expected "supply pin [$inst getName]/VDD is not on a POWER net"
  }
  chain {
    [$flop findITerm SI] disconnect
    set expected "scan flip-flops are on no chain"
  }
  default {
    utl::error FLW 960 "Unknown fault $fault."
  }
}

set status [catch {stc_tile_checks $sdc_file} message]

if {$fault eq "clean"} {
  if {$status} {
    utl::error FLW 961 "The clean database failed the checks: $message"
  }
  utl::info FLW 962 "Clean database passed."
} else {
  if {!$status} {
    utl::error FLW 963 "Fault $fault passed the checks."
  }
  if {[string first $expected $::stc_tile_check_failures] < 0} {
    utl::error FLW 964 "Fault $fault failed the checks without the message '$expected'."
  }
  utl::info FLW 965 "Fault $fault stopped the checks: $expected."
}
