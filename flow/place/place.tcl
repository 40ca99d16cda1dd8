source [file dirname [info script]]/../floorplan/load.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl
source [file dirname [info script]]/port_buffers.tcl

read_db $::env(INPUT)
read_timing SS

# the clock tree's planned arrival at the SRAM clock pins against ideal registers; a block's clock
# pin needs none, since an ideal clock reaches it early by the block's own clock tree delay
foreach macro $::macro_cells {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro" *]] {
    if {[get_property $pin is_clock]} {
      set_clock_latency $::env(CLOCK_MACRO_OFFSET) $pin
    }
  }
}

buffer_shared_outputs $::env(PORT_BUFFER)

estimate_parasitics -placement
repair_design

# setup with the placement margin, so that this stage reads what the later repairs will reach
repair_timing -setup -setup_margin $::setup_margin(place) -verbose

set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply
write_db $::env(OUTPUT)

# reports at the slow corner, then congestion from a global route that is not kept
file mkdir $::env(REPORTS)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS)/3_place_paths.rpt
report_tns
set slack [worst_slack -max]
puts [format "worst slack %.1f ps, %.1f ps after the placement margin of %s ps" \
  $slack [expr {$slack - $::setup_margin(place)}] $::setup_margin(place)]
write_stage_metrics 3_place $::setup_margin(place) $slack [total_negative_slack -max]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS)/3_place_congestion.rpt
