source $::env(TECH)

# setup is repaired at SS and hold at FF in one session; the macros have a typical view only,
# which serves both corners under the constraints' derate
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::lib_files($corner) $::macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {$::env(LEVEL) ne $::env(SLICE)} {
      read_liberty -corner $corner [file join $::env(SLICE_VIEWS) $::env(SLICE)_$corner.lib]
    }
  }
  read_sdc $::env(SDC)
  source [file join $::tech_dir layer_rc_$::env(LEVEL).tcl]
  set_dont_use [hold_only_cells]
  set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
}

proc hold_only_cells {} {
  set cells {}
  foreach cell $::hold_cells {
    if {[lsearch -exact $::signal_cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

# hold repair inserts the listed hold cells and nothing else
proc repair_hold {margin setup_margin} {
  set others {}
  foreach cell [concat $::signal_cells $::clock_buffers] {
    if {[string match BUF* $cell] && [lsearch -exact $::hold_cells $cell] < 0} {
      lappend others $cell
    }
  }
  unset_dont_use [hold_only_cells]
  set_dont_use $others
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
  unset_dont_use $others
  set_dont_use [hold_only_cells]
}

# slack in ps at one corner
proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

proc report_corners {stage} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" $stage \
    [corner_slack SS max] [corner_tns SS max] [corner_slack FF min] [corner_tns FF min]]
}
