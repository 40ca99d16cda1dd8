source $::env(TECH)

set corner $::env(CORNER)
foreach lib [concat $lib_files($corner) $macro_libs] {
  read_liberty $lib
}

# both levels' netlists, linked flat at the top
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set slices [get_cells -filter "ref_name == $::env(SLICE)" *]
foreach slice $slices {
  puts "flat slice [get_full_name $slice]"
}

# physical-only cells have no Liberty view and stay black boxes
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    dict incr black_boxes [get_property $cell ref_name]
  }
}
dict for {master count} $black_boxes {
  puts "flat black_box $master $count"
}

# one SPEF for the top and one for each copy of the slice
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach slice $slices {
  set name [get_full_name $slice]
  set spef $::env(SLICE_SPEF)
  if {[info exists ::env(SPEF_$name)]} {
    set spef $::env(SPEF_$name)
  }
  puts "flat spef $name $spef"
  read_spef -path $name $spef
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)

set reports $::env(REPORTS)
report_parasitic_annotation -report_unannotated > $reports/annotation.txt

# inputs that drive nothing have no wire to annotate; the sign-off structure check lists them
set handle [open $reports/loadless.txt w]
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    puts $handle [get_full_name $port]
  }
}
close $handle

# worst slack, total negative slack and violating endpoints for each kind of check; find_timing_paths
# takes every kind at once, so find_path_ends is called with its six flags (setup, hold, recovery,
# removal, gating setup, gating hold) in that order
proc report_kind {name min_max flags} {
  set scenes [sta::scenes]
  set worst [sta::find_path_ends "NULL" {} "NULL" 0 $scenes $min_max 1 1 0 0 -1e30 1e30 0 {} {*}$flags]
  if {![llength $worst]} {
    puts "flat check $name none"
    return
  }
  set wns 1e30
  foreach end $worst {
    set wns [expr {min($wns, [$end slack])}]
  }
  # an endpoint in several path groups counts once, at its worst
  set violators [sta::find_path_ends "NULL" {} "NULL" 0 $scenes $min_max $sta::group_path_count_max 1 0 0 \
    -1e30 0 0 {} {*}$flags]
  set endpoints {}
  foreach end $violators {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  set tns 0.0
  foreach slack [dict values $endpoints] {
    set tns [expr {$tns + $slack}]
  }
  puts [format "flat check %s %.2f %.2f %d" $name [expr {$wns * 1e12}] [expr {$tns * 1e12}] [dict size $endpoints]]
}

report_kind setup max {1 0 0 0 0 0}
report_kind hold min {0 1 0 0 0 0}
report_kind recovery max {0 0 1 0 0 0}
report_kind removal min {0 0 0 1 0 0}
report_kind gating_setup max {0 0 0 0 1 0}
report_kind gating_hold min {0 0 0 0 0 1}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt

# paths through a pin of a slice, into it or out of it
set boundary [get_pins -of_objects $slices]
foreach min_max {max min} {
  report_checks -path_delay $min_max -through $boundary -group_path_count $::env(PATHS) \
    -format full_clock_expanded > $reports/crossing_$min_max.rpt
}

# core clock arrival at every flop clock pin and every macro clock pin, late and early, in ps
proc report_arrival {kind pin edge} {
  set late [expr {[sta::time_ui_sta [get_property $pin arrival_max_$edge]] * 1e12}]
  set early [expr {[sta::time_ui_sta [get_property $pin arrival_min_$edge]] * 1e12}]
  puts [format "flat arrival %s %s %s %.2f %.2f" $kind [get_full_name $pin] $edge $late $early]
}

proc on_clock {pin clock} {
  return [expr {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0}]
}

set clock $::env(CLOCK)
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $macro_cells $master] >= 0 || ![on_clock $pin $clock]} {
    continue
  }
  # the kit's low-active flops and latches take the falling edge
  set edge rise
  if {[regexp {^(S?DFFL|SDFL|DLL)} $master]} {
    set edge fall
  }
  report_arrival flop $pin $edge
}

# every clock pin of a macro, read and write ports alike, with the clocks that reach it
set macros {}
foreach master $macro_cells {
  set macros [concat $macros [get_cells -hierarchical -filter "ref_name == $master"]]
}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property [$pin liberty_port] is_clock]} {
      continue
    }
    puts "flat macro_clock [get_full_name $pin] [join [lmap item [get_property $pin clocks] {get_name $item}] ,]"
    if {[on_clock $pin $clock]} {
      report_arrival macro $pin rise
    }
  }
}

puts "flat done"
