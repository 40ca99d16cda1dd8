source $::env(TECH)

proc read_libraries {corner} {
  foreach lib [concat $::lib_files($corner) $::macro_libs] {
    read_liberty $lib
  }
  if {$::env(LEVEL) ne $::env(SLICE)} {
    read_liberty [file join $::env(SLICE_VIEWS) $::env(SLICE)_$corner.lib]
  }
}

proc read_timing {corner} {
  read_libraries $corner
  read_sdc $::env(SDC)
  source [file join $::tech_dir layer_rc_$::env(LEVEL).tcl]

  # the set-up's Liberty holds only the listed cells, and the delay cells wait for hold repair
  set hold_only {}
  foreach cell $::hold_cells {
    if {[lsearch -exact $::signal_cells $cell] < 0} {
      lappend hold_only $cell
    }
  }
  set_dont_use $hold_only
  set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
}
