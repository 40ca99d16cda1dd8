source [file dirname [info script]]/../floorplan/load.tcl

# the constraints leave the clock's driving cell out for the views
set sdc_views 1
read_db $::env(INPUT)
read_timing $::env(CORNER)

# and an ideal drive on the clock whatever they say, or a driver's delay lands in every arc of the view
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_drive 0 [get_ports [get_full_name $source]]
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
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUTPUT)
