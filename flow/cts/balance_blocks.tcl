# the top's tree is balanced to the hardened blocks' clock pins: each block's registers should see
# the top's registers' mean arrival, so a pin whose arrival plus the block's own insertion delay
# falls short of it by more than half a buffer gets clock buffers in front of it
proc block_insertion {library} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} \
    $text -> value]} {
    error "no max_clock_tree_path in $library"
  }
  return $value
}

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals $::env(CLOCK) $corner]]
}

proc balance_blocks {master library corner buffer} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set insertion [block_insertion $library]
  set target [expr {[mean_clock_arrival $::env(CLOCK) $corner] - $insertion}]
  puts [format "blocks: %s insertion %.1f ps, clock pins wanted at %.1f ps at %s" $master $insertion $target $corner]
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set pin [get_pins [get_full_name $inst]/$::env(CLOCK)]
    set iterm [sta::sta_to_db_pin $pin]
    set step $::env(CTS_BLOCK_DELAY_STEP)
    set count 0
    estimate_parasitics -placement
    set first [pin_arrival $pin $corner]
    set arrival $first
    while {1} {
      if {$target - $arrival <= $step / 2 || $count >= 8} {
        break
      }
      lassign [$iterm getAvgXY] found x y
      set name [format "%s_clock_delay_%d" [regsub -all {\W} [get_full_name $inst] _] $count]
      set delay [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set source [$iterm getNet]
      $iterm disconnect
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $net
      $iterm connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      estimate_parasitics -placement
      set later [pin_arrival $pin $corner]
      set step [expr {$later - $arrival}]
      set arrival $later
      incr count
    }
    puts [format "blocks: %s clock pin at %.1f ps, %.1f ps before %d buffers" [get_full_name $inst] $arrival $first $count]
  }
}
