# HANDSHAKE LOGIC
# op_valid arrives 330 ps into the cycle and ends at op_ready, the acceptance
# register and the operand valid register. The placer pulls this logic into
# the sequencer beside the AXI registers in the middle of the north band,
# about 370 um away, because more of its wires go there. It is moved beside
# the op_ pins before the tree is built and legalized there with the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm op_valid] getBBox]
set x [expr {[[$block getCoreArea] xMin] + round(6.0 * $dbu)}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The registers that feed the event counters in the north band go halfway, so
# that both their input and their output wire fit in a cycle.
set moved 0
foreach cell [get_fanout -from [get_ports op_valid] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_sequencer\.(beat|stall)_event} $name]} {
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {($x + $old_x) / 2}] [expr {($y + $old_y) / 2}]
  } else {
    $inst setLocation $x $y
  }
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved < 4} {
  utl::error FLW 969 "Only $moved cells found behind op_valid."
}
utl::info FLW 970 "$moved cells behind op_valid moved beside the op_ pins."

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where the trees route on
# M6 and M7 at 12.
set_wire_rc -clock -layer M6

# op_ready leaves its register inverted (the scan flip-flops have only QN),
# and the placer put the inverter and the buffers after it with the rest of
# the sequencer in the north band, so the port's path ran 370 um north and
# back (run stc_core-04, -25.4 ps). They join the register beside the pins.
set port_net [get_nets [[[$block findBTerm op_ready] getNet] getName]]
set cell [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction==output"]]
set register [sta::sta_to_db_inst [get_cells u_sequencer.op_ready*]]
lassign [$register getLocation] x y
set moved 0
while {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
  set inst [sta::sta_to_db_inst $cell]
  $inst setLocation [expr {$x + round(2.0 * $dbu)}] $y
  $inst setPlacementStatus PLACED
  incr moved
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
}
utl::info FLW 908 "$moved buffers and inverters in front of op_ready moved beside its register."

# TILE CLOCK H-TREE
source flow/stc_core/clock_htree.tcl
