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
