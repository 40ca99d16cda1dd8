# the tree builder balances the registers behind a clock gate only coarsely against the free ones,
# and builds no tree to the SRAMs or the hardened blocks that suits them; each such group is brought
# to the registers' mean arrival here (an SRAM to a set offset from it, a block's registers through
# its insertion delay), an early group by a delay buffer ahead of its root pin, a late one as
# speed_clock_root says
source [file dirname [info script]]/../report/clock_spread.tcl

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] ne "POWER" && [[$term getMTerm] getSigType] ne "GROUND"} {
      return $term
    }
  }
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
}

proc is_master {inst list} {
  return [expr {[lsearch -exact $list [[$inst getMaster] getName]] >= 0}]
}

# the tree's buffers and the delay buffers of this file: one for a gate's or an SRAM leaf's single
# clock pin, smaller than any of the tree's, and one for a hardened block's clock pin, whose load
# the small one drives too slowly (55 ps at TT against the limit of 60)
proc tree_buffers {} {
  return [concat $::clock_buffers $::env(CTS_DELAY_BUFFER) [block_delay_buffer]]
}

proc block_delay_buffer {} {
  if {[info exists ::env(CTS_BLOCK_DELAY_BUFFER)]} {
    return $::env(CTS_BLOCK_DELAY_BUFFER)
  }
  return $::env(CTS_DELAY_BUFFER)
}

# the instance that drives the net of a pin, or "" for a port or an undriven net
proc net_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# a sink group: {kind name root pins offset}, whose root pin takes the delay buffers or moves up, and
# whose pins' mean arrival is wanted at the registers' mean plus the offset: the registers behind
# each clock gate, each SRAM clock pin and each block's clock pin; the free leaves stay as the tree
# builder made them, since a leaf moved up loads the level above with a long wire
proc clock_sink_groups {corner registers} {
  set block [ord::get_db_block]
  set groups {}
  set gate_of [dict create]
  foreach pin [dict keys $registers] {
    set inst [net_driver [sta::sta_to_db_pin $pin]]
    while {$inst ne "" && [is_master $inst [tree_buffers]]} {
      set inst [net_driver [input_term $inst]]
    }
    if {$inst ne "" && [is_master $inst $::clock_gates]} {
      dict lappend gate_of [$inst getName] $pin
    }
  }
  dict for {name pins} $gate_of {
    lappend groups [list gate $name [[$block findInst $name] findITerm CLK] $pins 0]
  }

  # each SRAM clock pin on its own leaf buffer, which is the root
  foreach pin [macro_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [net_driver $iterm]
    set root [expr {$leaf ne "" && [string match *_clock_leaf [$leaf getName]] ? [input_term $leaf] : $iterm}]
    lappend groups [list macro [get_full_name $pin] $root [list $pin] $::env(CLOCK_MACRO_OFFSET)]
  }

  # each hardened block's clock pin, with the block's insertion delay
  set pins [block_clock_pins]
  if {[llength $pins]} {
    set insertion [block_insertion [file join $::env(SLICE_VIEWS) $::env(SLICE)_$corner.lib]]
    foreach pin $pins {
      lappend groups [list block [get_full_name $pin] [sta::sta_to_db_pin $pin] [list $pin] [expr {-$insertion}]]
    }
  }
  return $groups
}

# the pins' mean arrival, from the registers' latencies where the pins are registers
proc group_arrival {pins corner registers} {
  set sum 0.0
  foreach pin $pins {
    if {[dict exists $registers $pin $corner]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $registers $pin $corner]]}]
    } else {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
  }
  return [expr {$sum / [llength $pins]}]
}

# a delay buffer between a root pin and its net
proc insert_clock_delay {root kind} {
  set block [ord::get_db_block]
  set base [regsub -all {\W} "[[$root getInst] getName]_[[$root getMTerm] getName]" _]
  set index 0
  while {[$block findInst ${base}_clock_delay_$index] ne "NULL"} {
    incr index
  }
  set name ${base}_clock_delay_$index
  set master [expr {$kind eq "block" ? [block_delay_buffer] : $::env(CTS_DELAY_BUFFER)}]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set source [$root getNet]
  $root disconnect
  [input_term $delay] connect $source
  [output_term $delay] connect $net
  $root connect $net
  lassign [$root getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

# a late root pin moves onto the input net of the buffer that drives it, when that is a delay buffer
# of this file or, far late, when the pin is a gate's and the buffer one of the tree's; the buffer
# goes if nothing else hangs on it, since a load-less one fails flat timing's annotation check. An
# SRAM's leaf and a block's pin stay: moved up or upsized, they swung by 40 to 140 ps from round to
# round, since the net above is a long wire
proc speed_clock_root {kind root far} {
  set driver [net_driver $root]
  if {$driver eq "" || ![is_master $driver [tree_buffers]]} {
    return 0
  }
  set delay [string match *_clock_delay_* [$driver getName]]
  if {!$delay && !($far && $kind eq "gate" && [net_driver [input_term $driver]] ne "")} {
    return 0
  }
  set net [$root getNet]
  $root disconnect
  $root connect [[input_term $driver] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

# rounds of measuring every group against the registers' mean before the first round: a group early
# by more than half a step gets delay buffers, one late by more than a step loses one, or moves up
# past one and a half; the caller's command refreshes the parasitics after each round's edits
proc balance_clock_sinks {stage corner rounds refresh} {
  set step $::env(CTS_DELAY_STEP)
  set start [clock seconds]
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [::clock_arrival::measure $::env(CLOCK)] clock registers means
    set mean [sta::time_sta_ui [dict get $means $corner]]
    if {$target eq ""} {
      set target $mean
    }
    set delayed 0
    set raised 0
    set worst_off 0.0
    set worst ""
    set groups [clock_sink_groups $corner $registers]
    foreach group $groups {
      lassign $group kind name root pins offset
      set off [expr {[group_arrival $pins $corner $registers] - $offset - $target}]
      if {abs($off) > abs($worst_off)} {
        set worst_off $off
        set worst $name
      }
      if {$off < -$step / 2.0} {
        for {set count 0} {$count < min(4, max(1, round(-$off / $step)))} {incr count} {
          insert_clock_delay $root $kind
          incr delayed
        }
      } elseif {$off > $step && [speed_clock_root $kind $root [expr {$off > 1.5 * $step}]]} {
        incr raised
      }
    }
    puts [format "clock sinks %s round %d: %d groups, registers' mean %.1f ps, target %.1f ps, worst %s %+.1f ps, %d delay buffers, %d sped up, %d s" \
      $stage $round [llength $groups] $mean $target $worst $worst_off $delayed $raised [expr {[clock seconds] - $start}]]
    if {!$delayed && !$raised} {
      break
    }
    uplevel #0 $refresh
  }
}

# each SRAM clock pin gets a leaf buffer of its own, beside it, fed from the net above the
# nearest free leaf of its clock
proc macro_clock_leaves {macro_clocks leaves} {
  set block [ord::get_db_block]
  foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm port
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach candidate $leaves {
      lassign $candidate leaf leaf_port
      if {$leaf_port ne $port} {
        continue
      }
      lassign [$leaf getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no ungated leaf buffer for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set feed [[input_term [$best getInst]] getNet]
    set name [regsub -all {\W} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]_clock_leaf
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_LEAF_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [input_term $buffer] connect $feed
    [output_term $buffer] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on its own leaf from %s, %.1f um from the nearest leaf" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
