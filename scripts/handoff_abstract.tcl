source [file join [file dirname [info script]] handoff_common.tcl]

set odb [setting ODB]
set out [setting OUT]
readable [list $odb]
if {[catch {read_db $odb} message]} {
  give_up "read_db $odb failed: $message"
}

# Each layer that holds shapes is blocked over the whole die, as in the
# tile's abstract. The top holds shapes on every layer up to M9.
write_abstract_lef -bloat_occupied_layers $out
if {![file exists $out] || [file size $out] == 0} {
  give_up "write_abstract_lef wrote nothing"
}
puts "wrote $out"
