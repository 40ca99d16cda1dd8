source [file dirname [info script]]/../floorplan/load.tcl

read_db $::env(INPUT)
read_timing SS
source $::env(CONSTRAINT_CHECK)

buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

estimate_parasitics -placement
report_tns
set slack [worst_slack -max]
puts [format "worst slack %.1f ps, %.1f ps after the placement margin of %s ps" \
  $slack [expr {$slack - $::setup_margin(place)}] $::setup_margin(place)]
report_design_area
write_db $::env(OUTPUT)
