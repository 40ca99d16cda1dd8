source [file dirname [info script]]/../cts/corners.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl
source [file dirname [info script]]/../report/clock_spread.tcl

set ::clock_tree_built 1
read_db $::env(INPUT)
read_corners {SS FF}

# lower layers keep more room for pin access
foreach layer [split $::env(GROUTE_ADJUSTMENTS) ,] {
  lassign [split $layer :] name adjustment
  set_global_routing_layer_adjustment $name $adjustment
}

file mkdir $::env(REPORTS)
pin_access
global_route -congestion_report_file $::env(REPORTS)/5_1_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

report_clock_spread 5_1_groute SS

# setup at SS and hold at FF with global-route parasitics, then the moved cells' nets again; the
# hold cells on scan inputs are routed in an incremental session of their own, which leaves their
# nets marked as changed, and the resizer stops on such nets (EST-0104) until a placement estimate
# has cleared them
repair_design
repair_timing -setup -setup_margin $::setup_margin(grt) -verbose
repair_hold $::scan_hold_margin(grt) $::hold_margin(grt) $::setup_margin(grt) hold_grt {global_route -start_incremental} {
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
global_route -start_incremental
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_groute_repair_congestion.rpt

# the set-up lists no diode cell, so an antenna violation stops the flow here
set antennas [check_antennas]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

check_placement -verbose
global_connect
check_supply

estimate_parasitics -global_routing
report_corners "after repair"
write_stage_metrics 5_1_groute $::setup_margin(grt) [corner_slack SS max] [corner_tns SS max] \
  [corner_slack FF min] [corner_tns FF min]
puts [format "setup WNS %.1f ps at SS after the global route margin of %s ps" \
  [expr {[corner_slack SS max] - $::setup_margin(grt)}] $::setup_margin(grt)]
report_clock_spread "5_1_groute after repair" SS
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS)/5_1_groute_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS)/5_1_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(OUTPUT)
