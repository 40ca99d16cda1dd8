source $::env(TECH)

read_db $::env(INPUT)
foreach lib [concat $::lib_files(SS) $::macro_libs] {
  read_liberty $lib
}
if {$::env(LEVEL) ne $::env(SLICE)} {
  read_liberty [file join $::env(SLICE_VIEWS) $::env(SLICE)_SS.lib]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# extracted or fitted parasitics from a SPEF, or the layer RC on the global routes
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(LAYER_RC)
  estimate_parasitics -global_routing
}

# drivers without parasitics, which the two runs of one database must share
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set handle [open $::env(UNANNOTATED) w]
puts -nonewline $handle $annotation
close $handle

# worst path to each endpoint, by slack, or to the endpoints of a list
if {[info exists ::env(ENDPOINTS)]} {
  set handle [open $::env(ENDPOINTS)]
  set pins {}
  foreach name [split [string trim [read $handle]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "endpoint $name is not in the design"
    }
    lappend pins $pin
  }
  close $handle
  set path_ends [find_timing_paths -path_delay max -to $pins -endpoint_path_count 1 -group_path_count [llength $pins]]
} else {
  set path_ends [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count $::env(COUNT) -sort_by_slack]
}

# data path delay runs from the launching clock pin, so clock to output is in it and the tree is not
proc launch_arrival {pin} {
  if {[get_property $pin is_port]} {
    return [get_property $pin arrival_max_rise]
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
      return [get_property $other arrival_max_rise]
    }
  }
  error "no clock pin on the instance of [get_full_name $pin]"
}

# pin arrivals are read only after every path end, since the query can free the path ends
set rows {}
foreach path_end $path_ends {
  set points [get_property $path_end points]
  set end [lindex $points end]
  lappend rows [list [get_property $end pin] [get_property [lindex $points 0] pin] [get_property $path_end slack] \
    [get_property $end arrival]]
}

set handle [open $::env(OUTPUT) w]
foreach row $rows {
  lassign $row end start slack arrival
  puts $handle [format "%s\t%s\t%.3f\t%.3f" [get_full_name $end] [get_full_name $start] $slack \
    [expr {$arrival - [launch_arrival $start]}]]
}
close $handle
puts "path_delays: [llength $rows] paths in $::env(OUTPUT)"
