proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  give_up "$name is not set"
}

proc give_up {reason} {
  puts "CHECK FAIL [check_name]: $reason"
  exit 1
}

# Outside a check a failure carries the script's name.
proc check_name {} {
  if {[info exists ::check_name]} {
    return $::check_name
  }
  return [file rootname [file tail [info script]]]
}

proc readable {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      give_up "cannot read $path"
    }
  }
}

# PLATFORM LIBERTY
# The same files as flat timing, in every flavour that the design uses.
proc platform_liberty {process} {
  if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set, so the ASAP7 Liberty cannot be found"
  }
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {L R SL} {
    foreach name [list \
      asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib] {
      lappend files $folder/$name
    }
  }
  readable $files
  return $files
}
