source $::env(TECH)

set corner FF
foreach lib [concat $lib_files($corner) $macro_libs] {
  read_liberty $lib
}
set source $::env(PARASITICS)
if {$::env(LEVEL) ne $::env(SLICE) && $source ne "flat"} {
  read_liberty [file join $::env(SLICE_VIEWS) $::env(SLICE)_$corner.lib]
}

# one parasitic source: the placement or global route estimate, an extraction, or both levels' netlists
# linked flat with each level's extraction
if {$source eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(LEVEL)
} else {
  read_db $::env(DATABASE)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)

switch $source {
  placement -
  global_routing {
    source [file join $::tech_dir layer_rc_$::env(LEVEL).tcl]
    set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
    estimate_parasitics -$source
  }
  spef {
    read_spef $::env(SPEF)
  }
  flat {
    read_spef $::env(SPEF)
    foreach slice [get_cells -filter "ref_name == $::env(SLICE)" *] {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
  }
  default {
    error "no parasitic source $source"
  }
}

# every endpoint with a hold check, and what it is: scan input, scan enable, a slice pin seen
# through its timing view, or a functional input (data, SRAM, port, clock gate enable)
set slices [lmap cell [get_cells -quiet -filter "ref_name == $::env(SLICE)" *] {get_full_name $cell}]
set count 0
set handle [open $::env(OUTPUT).part w]
set database [expr {$source eq "flat" ? "$::env(TOP_NETLIST) $::env(SLICE_NETLIST)" : $::env(DATABASE)}]
puts $handle "# level $::env(LEVEL)"
puts $handle "# database $database"
puts $handle "# parasitics $source [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]"
puts $handle "# mode $::env(MODE)"
puts $handle "# corner $corner"
puts $handle "# slices $slices"
puts $handle "endpoint\tkind\tslack_ps"
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  # an endpoint without a hold check reads as infinite
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  set kind function
  if {[get_property $pin is_port]} {
    set kind port
  } else {
    set cell [get_cells -of_objects $pin]
    set port [get_property $pin lib_pin_name]
    if {[get_full_name $cell] in $slices} {
      set kind slice
    } elseif {$port eq "SI"} {
      set kind scan
    } elseif {$port eq "SE"} {
      set kind scan_enable
    }
  }
  puts $handle [format "%s\t%s\t%.2f" $name $kind $slack]
  incr count
}
close $handle
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "hold slacks: $count endpoints at $corner in mode $::env(MODE) from $source"
