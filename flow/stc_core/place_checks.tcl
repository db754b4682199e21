source flow/stc_core/checks.tcl

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Repair added cells after the grid was built.
global_connect

set faults [expr {[stc_core_check_tiles] + [stc_core_check_supplies 1]}]
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 991 "Placement is not legal: $message"
  incr faults
}
if {![check_setup -verbose]} {
  utl::warn FLW 992 "The flow's constraints leave paths unchecked."
  incr faults
}
if {$faults} {
  utl::error FLW 993 "The placement has $faults faults."
}
utl::info FLW 994 "Placement legal, tiles legal, supplies connected, every endpoint constrained."
