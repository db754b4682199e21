source [file join [file dirname [info script]] handoff_common.tcl]

set level [setting LEVEL]
set mode [setting MODE]
set odb [setting ODB]
set spef [setting SPEF]
set out [setting OUT]
set sdc_files [setting SDC]
readable [concat [list $odb $spef] $sdc_files]

# Both corners are loaded, as in the flow's final timing, since the register
# nearest the mean arrival is chosen over every corner in the session.
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach file [platform_liberty $process] {
    read_liberty -corner $corner $file
  }
  if {$level eq "stc_core"} {
    set tile_liberty [setting TILE_LIBERTY_$process]
    readable [list $tile_liberty]
    read_liberty -corner $corner $tile_liberty
  }
}
if {[catch {read_db $odb} message]} {
  give_up "read_db $odb failed: $message"
}
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $spef} message]} {
    give_up "read_spef $spef failed: $message"
  }
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    give_up "read_sdc $sdc failed: $message"
  }
}
if {![array exists ::clock_arrival::chosen]} {
  give_up "mode $mode named no reference register for its port budgets"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  puts "$level $mode: port budgets of $clock count from $pin_name"
}

# Written back, each port budget names its reference register, so the file
# needs neither the sign-off command's sdc.tcl nor the files that it sources.
write_sdc -no_timestamp -digits 4 $out
set handle [open $out]
set text [read $handle]
close $handle
if {![regexp -- {-reference_pin} $text] || ![regexp {create_clock} $text]} {
  give_up "$out holds no clock or no reference pin"
}
puts "wrote $out"
