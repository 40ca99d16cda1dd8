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

# hold repair inserts the listed hold cells and nothing else: the scan inputs first, each on
# its own branch and to its own margin, then the functional endpoints by the resizer, and last
# every new cell sized down to the smallest that still meets its margin, since the resizer places
# only its largest
proc repair_hold {scan_margin margin setup_margin prefix begin_edit end_edit} {
  set others {}
  foreach cell [concat $::signal_cells $::clock_buffers] {
    if {[string match BUF* $cell] && [lsearch -exact $::hold_cells $cell] < 0} {
      lappend others $cell
    }
  }
  unset_dont_use [hold_only_cells]
  set_dont_use $others
  set before [hold_cell_names]
  if {$scan_margin ne ""} {
    repair_scan_hold $scan_margin $prefix $begin_edit $end_edit
  }

  # the scan inputs leave the resizer's view while it works to a higher margin than theirs, or
  # where a stage leaves them to a later one, or it would move them behind its cells; the false
  # path lives only in this session and is taken out again before anything else is timed
  set scan_inputs [scan_inputs]
  set hidden [expr {$scan_margin eq "" || $margin > $scan_margin}]
  if {$hidden} {
    set_false_path -hold -to $scan_inputs
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
  if {$hidden} {
    unset_path_exceptions -hold -to $scan_inputs
  }

  set added {}
  foreach name [dict keys [hold_cell_names]] {
    if {![dict exists $before $name]} {
      lappend added $name
    }
  }

  # the resizer still moves a few scan inputs behind its cells with their functional neighbours;
  # they go back ahead of its chain and get cells of their own
  eval $begin_edit
  set moved [detach_scan_inputs [lsearch -all -inline -not $added ${prefix}_*]]
  eval $end_edit
  if {$moved && $scan_margin ne ""} {
    set before_scan [hold_cell_names]
    repair_scan_hold $scan_margin ${prefix}_scan $begin_edit $end_edit
    foreach name [dict keys [hold_cell_names]] {
      if {![dict exists $before_scan $name]} {
        lappend added $name
      }
    }
  }
  if {$scan_margin ne ""} {
    size_hold_cells [lsearch -all -inline $added ${prefix}_*] $scan_margin $setup_margin
  }
  size_hold_cells [lsearch -all -inline -not $added ${prefix}_*] $margin $setup_margin
  unset_dont_use $others
  set_dont_use [hold_only_cells]
}

# scan inputs, and the delay cells of scan inputs, that a new functional hold cell drives beside
# functional loads, moved to the net ahead of that cell's chain
proc detach_scan_inputs {names} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set scan {}
    set others 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[$term getMTerm] getName] eq "SI" || [string match hold_*_* [[$term getInst] getName]]} {
        lappend scan $term
      } else {
        incr others
      }
    }
    if {![llength $scan] || !$others} {
      continue
    }
    set root $inst
    while {1} {
      set source [[[$root findITerm A] getNet] getFirstOutput]
      if {$source eq "NULL" || ![dict exists $new [[$source getInst] getName]]} {
        break
      }
      set root [$source getInst]
    }
    set upstream [[$root findITerm A] getNet]
    foreach term $scan {
      $term disconnect
      $term connect $upstream
      incr moved
    }
  }
  puts "$moved scan inputs taken back from functional hold cells"
  return $moved
}

# delay cells by rising delay
proc hold_sizes {} {
  return [lsearch -all -inline $::hold_cells HB*]
}

proc hold_cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact [hold_sizes] [[$inst getMaster] getName]] >= 0} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

# a delay cell in front of one load pin, at the pin
proc insert_hold_cell {iterm master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set source [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_inputs {} {
  set pins {}
  foreach pin [sta::all_registers -data_pins] {
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "SI"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc scan_inputs_under {margin} {
  return [lmap pin [scan_inputs] {expr {[hold_slack $pin] < $margin ? $pin : [continue]}}]
}

# scan inputs under the margin get delay cells of their own, sized by the delay that each size
# adds in front of a scan input, as measured on one of them; a few rounds then grow the cells
# of inputs still short, since a cell's delay follows its place and load
proc repair_scan_hold {margin prefix begin_edit end_edit} {
  set sizes [hold_sizes]
  set short [scan_inputs_under $margin]
  puts "[llength $short] scan inputs under the hold margin of $margin ps"
  if {![llength $short]} {
    return
  }
  set count 0

  # added delay of each size, in front of the input of median slack, since the shortest is often
  # one at the end of a long wire, where a cell adds twice its usual delay
  set ranked [lsort -real -index 1 [lmap pin $short {list $pin [hold_slack $pin]}]]
  set probe [lindex $ranked [expr {[llength $ranked] / 2}] 0]
  set slack [hold_slack $probe]
  eval $begin_edit
  set probe_cell [insert_hold_cell [sta::sta_to_db_pin $probe] [lindex $sizes 0] ${prefix}_[incr count]]
  eval $end_edit
  set measured {}
  foreach size $sizes {
    if {$size ne [[$probe_cell getMaster] getName]} {
      eval $begin_edit
      $probe_cell swapMaster [[ord::get_db] findMaster $size]
      eval $end_edit
    }
    lappend measured [list $size [expr {[hold_slack $probe] - $slack}]]
  }
  set measured [lsort -real -index 1 $measured]
  set sizes [lmap item $measured {lindex $item 0}]
  set delays [lmap item $measured {lindex $item 1}]
  puts "delay added in front of a scan input: [join [lmap item $measured {format "%s %.1f ps" {*}$item}] {, }]"

  # cells by need: the largest while over its delay, then the smallest that covers the rest
  eval $begin_edit
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    set need [expr {$margin - ($pin eq $probe ? $slack : [hold_slack $pin])}]
    if {$pin eq $probe} {
      set cell $probe_cell
    } else {
      set cell ""
    }
    while {$need > 0} {
      set index 0
      while {$index < [llength $delays] - 1 && [lindex $delays $index] < $need} {
        incr index
      }
      if {$cell ne ""} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
        set cell ""
      } else {
        insert_hold_cell $iterm [lindex $sizes $index] ${prefix}_[incr count]
      }
      set need [expr {$need - [lindex $delays $index]}]
    }
  }
  eval $end_edit

  # inputs still short: the cell at the input one size up, or one more cell
  for {set round 0} {$round < 6} {incr round} {
    set short [scan_inputs_under $margin]
    if {![llength $short]} {
      break
    }
    eval $begin_edit
    foreach pin $short {
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {[string match ${prefix}_* [$driver getName]] && $index >= 0 && $index < [llength $sizes] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
      } else {
        insert_hold_cell $iterm [lindex $sizes 0] ${prefix}_[incr count]
      }
    }
    eval $end_edit
  }
  puts "$count delay cells on scan inputs, [llength [scan_inputs_under $margin]] inputs still under the margin"
}

# each new cell swapped for the smallest size that keeps its paths' hold margin and loses no
# setup under the margin
proc size_hold_cells {names margin setup_margin} {
  set sizes [hold_sizes]
  set swapped 0
  set area_before 0
  set area_after 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    set output [sta::find_pin $name/Y]
    set setup_floor [expr {min($setup_margin, [get_property $output slack_max])}]
    incr area_before [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {[hold_slack $output] >= $margin} {
      foreach size $sizes {
        if {$size eq $original} {
          break
        }
        replace_cell $name $size
        if {[hold_slack $output] >= $margin && [get_property $output slack_max] >= $setup_floor} {
          incr swapped
          break
        }
        replace_cell $name $original
      }
    }
    incr area_after [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "%d of %d new hold cells sized down at a margin of %s ps, %.1f of %.1f um2 left" $swapped \
    [llength $names] $margin \
    [expr {double($area_after) / $dbu / $dbu}] [expr {double($area_before) / $dbu / $dbu}]]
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
