source [file join $::env(TECH_DIR) tech.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files(SS) $macro_libs] {
  read_liberty $lib
}
foreach netlist $::env(SDC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDC_TOP)

set sdc_mode $::env(SDC_MODE)
set sdc $::env(SDC)
read_sdc $sdc
source [file join [file dirname [info script]] check_constraints.tcl]

# timing at the synthesis stage, ideal clocks and no wires
set report $::env(SDC_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
puts "check_sdc: $sdc in $sdc_mode on $::env(SDC_TOP): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps setup, [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps hold"
