# clock arrival at the registers, the SRAM clock pins and the hardened blocks' clock pins, for the
# stages from the tree on: each group's spread and its offset from the registers' mean, and the
# leaves that hold the latest and earliest registers

# the insertion delay of a hardened block from its Liberty view (max_clock_tree_path)
proc block_insertion {library} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} \
    $text -> value]} {
    error "no max_clock_tree_path in $library"
  }
  return $value
}

# arrival of a rising clock at a pin, in ps at one corner
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $::env(CLOCK) $corner]} {
    error "no $::env(CLOCK) arrival at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $arrivals $::env(CLOCK) $corner]]
}

# the SRAM clock pins, and at the top each block's clock pin
proc macro_clock_pins {} {
  set pins {}
  foreach macro $::macro_cells {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro" *]] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc block_clock_pins {} {
  if {$::env(LEVEL) eq $::env(SLICE)} {
    return {}
  }
  return [lmap inst [get_cells -filter "ref_name == $::env(SLICE)" *] {get_pins [get_full_name $inst]/$::env(CLOCK)}]
}

# {pin arrival} of each SRAM clock pin, and of each block's clock pin with the block's insertion delay
proc macro_clock_arrivals {corner} {
  return [lmap pin [macro_clock_pins] {list [get_full_name $pin] [pin_arrival $pin $corner]}]
}

proc block_clock_arrivals {corner} {
  set pins [block_clock_pins]
  if {![llength $pins]} {
    return {}
  }
  set insertion [block_insertion [file join $::env(SLICE_VIEWS) $::env(SLICE)_$corner.lib]]
  return [lmap pin $pins {list [get_full_name $pin] [expr {[pin_arrival $pin $corner] + $insertion}]}]
}

proc spread_line {label pairs mean} {
  if {![llength $pairs]} {
    return [format "  %-22s none" $label]
  }
  set times [lmap pair $pairs {lindex $pair 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "  %-22s %4d pins, %.1f to %.1f ps, spread %.1f ps, %+.1f to %+.1f ps from the registers' mean" \
    $label [llength $pairs] $low $high [expr {$high - $low}] [expr {$low - $mean}] [expr {$high - $mean}]]
}

proc report_clock_spread {stage corner} {
  lassign [::clock_arrival::measure $::env(CLOCK)] name pins means
  if {![dict exists $means $corner]} {
    error "report_clock_spread: $::env(CLOCK) has no propagated arrival at $corner"
  }
  set registers {}
  dict for {pin corners} $pins {
    lappend registers [list $pin [sta::time_sta_ui [dict get $corners $corner]]]
  }
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set macros [macro_clock_arrivals $corner]
  set blocks [block_clock_arrivals $corner]
  puts [format "clock spread %s at %s: registers' mean %.1f ps" $stage $corner $mean]
  puts [spread_line registers $registers $mean]
  puts [spread_line "SRAM clock pins" $macros $mean]
  puts [spread_line "block clock pins+ins." $blocks $mean]
  foreach pair [lsort -real -index 1 $macros] {
    puts [format "    %-60s %.1f ps (%+.1f)" {*}$pair [expr {[lindex $pair 1] - $mean}]]
  }
  foreach pair $blocks {
    puts [format "    %-60s %.1f ps with insertion (%+.1f)" {*}$pair [expr {[lindex $pair 1] - $mean}]]
  }

  # leaves: the earliest and latest register on each net that drives register clock pins
  set leaves {}
  foreach pair $registers {
    lassign $pair pin time
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] $time
  }
  set ranked {}
  dict for {net times} $leaves {
    set macro_pins 0
    foreach term [[[ord::get_db_block] findNet $net] getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        incr macro_pins
      }
    }
    lappend ranked [list $net [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $macro_pins]
  }
  set ranked [lsort -real -index 3 $ranked]
  set count [llength $ranked]
  puts "  $count register leaves; the five earliest and five latest (registers, earliest, latest, macro pins):"
  foreach leaf [concat [lrange $ranked 0 4] [lrange $ranked [expr {max(5, $count - 5)}] end]] {
    puts [format "    %-40s %4d  %.1f  %.1f  %d" {*}$leaf]
  }
}
