# the top's tree is balanced to the slice's target, so a longer tree stops the flow
proc check_latency {clock corner target} {
  set mean [mean_clock_arrival $clock $corner]
  puts [format "%s insertion delay at %s: %.1f ps mean over the registers, target %s ps" $clock $corner $mean $target]
  if {$mean > $target} {
    error [format "%s insertion delay of %.1f ps at %s is over the target of %s ps" $clock $mean $corner $target]
  }
}
