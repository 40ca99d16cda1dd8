# slack figures of a stage for the margin correlation, in ps; hold is left out
# where the stage reads only the slow corner
proc write_stage_metrics {stage margin setup_wns setup_tns {hold_wns ""} {hold_tns ""}} {
  set fields [list "\"stage\": \"$stage\"" "\"margin_ps\": $margin" \
    [format "\"setup_wns_ps\": %.2f" $setup_wns] [format "\"setup_tns_ps\": %.2f" $setup_tns]]
  if {$hold_wns ne ""} {
    lappend fields [format "\"hold_wns_ps\": %.2f" $hold_wns] [format "\"hold_tns_ps\": %.2f" $hold_tns]
  }
  set handle [open [file join $::env(REPORTS) ${stage}_metrics.json] w]
  puts $handle "{[join $fields {, }]}"
  close $handle
}
