source $::env(TECH)
source [file dirname [info script]]/../pdn/check_supply.tcl

read_db $::env(INPUT)

file mkdir $::env(REPORTS)
set drc_report $::env(REPORTS)/5_route_drc.rpt
set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

# violations left by the last iteration
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "$violations routing violations"
write_db [file rootname $::env(OUTPUT)]_unfilled.odb

# fill every gap
filler_placement $::fill_cells
check_placement -verbose
global_connect
check_supply

report_design_area
write_db $::env(OUTPUT)
