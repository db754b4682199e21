source flow/stc_core/checks.tcl

# M8 and M9 have no resistance in the platform, which stops the grid check
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

set faults [expr {[stc_core_check_tiles] + [stc_core_check_supplies 0]}]
if {$faults} {
  utl::error FLW 989 "The floorplan has $faults faults."
}
utl::info FLW 990 "Tiles legal and supplies connected."
