source [file dirname [info script]]/../floorplan/load.tcl

read_db $::env(INPUT)
read_timing $::env(CORNER)

# the clock ports get an ideal drive, or the driver's delay lands in every arc of the view (25 ps),
# with the transition that their driving cell gave: with none, the slice's first clock buffer ran
# 9 ps fast at FF, and the top read the slice's hold 9 ps better than flat timing did (signoff-3)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}

if {[regexp {^[4-6]_} [file tail $::env(INPUT)]]} {
  set_propagated_clock [all_clocks]
}

# the routed database comes with its extraction, earlier stages with estimates
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

# the clock ports' transition under the driving cell, then the same transition with an ideal drive
foreach port $clock_ports {
  set pin [sta::get_port_pin $port]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set_drive 0 $port
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
  puts [format "clock port %s: transition %.1f ps rising, %.1f ps falling, ideal drive" [get_full_name $port] $rise $fall]
}
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUTPUT)
