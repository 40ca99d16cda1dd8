source [file dirname [info script]]/../cts/corners.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../cts/balance_sinks.tcl

# the clock groups balanced again on global-route parasitics, which come within a few ps of the
# routed clock arrivals where placement parasitics are 50 ps off; a session of its own, since
# repair_design stops on the parasitics of incremental routes (EST-0104)
set ::clock_tree_built 1
read_db $::env(INPUT)
read_corners {SS FF}

foreach layer [split $::env(GROUTE_ADJUSTMENTS) ,] {
  lassign [split $layer :] name adjustment
  set_global_routing_layer_adjustment $name $adjustment
}
pin_access
global_route
estimate_parasitics -global_routing
report_clock_spread "5_0_balance before" SS

# each round's new buffers are placed and routed before the next measure
proc refresh_routes {} {
  set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_clock_sinks 5_0_balance SS $::env(CTS_BALANCE_ROUNDS) refresh_routes
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_spread 5_0_balance SS

check_placement -verbose
global_connect
check_supply
write_db $::env(OUTPUT)
