source [file dirname [info script]]/../cts/corners.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl
source [file dirname [info script]]/../report/clock_spread.tcl

set ::clock_tree_built 1
read_db $::env(INPUT)
global_connect
check_supply

# a net that still carries a port's name after the ECO moved the port onto a buffer's output
# would be written out as that port, shorting the buffer, so it takes a name of its own
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name [regsub -all {\W} [$net getName] _]_driver
    puts "net [$net getName] renamed $name, the port is on [[$bterm getNet] getName]"
    $net rename $name
  }
}

# the database and DEF go out before extraction, which drops the router's patches
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pwr.v

# one set of extraction rules serves every corner on this kit
read_corners {SS FF}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
write_spef $base.spef
read_spef -corner SS $base.spef
read_spef -corner FF $base.spef

file mkdir $::env(REPORTS)
report_corners "routed and extracted"
write_stage_metrics 6_final 0 [corner_slack SS max] [corner_tns SS max] [corner_slack FF min] [corner_tns FF min]
report_clock_spread 6_final SS
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_clock_latency -scenes SS > $::env(REPORTS)/6_final_latency_SS.rpt
report_clock_latency -scenes FF > $::env(REPORTS)/6_final_latency_FF.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS)/6_final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
