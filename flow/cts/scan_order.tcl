# scan chains ordered on the built clock tree, so that neighbours in a chain share a leaf and the
# shift path between them sees no skew; the order of placement is dropped and every chain is cut
# again from its clock's flops, with the chain ports and their buffers kept

proc scan_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc is_scan_flop {inst} {
  return [is_master $inst $::scan_flops]
}

proc is_buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the clock port that a clock pin traces back to, through buffers, inverters and gates
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [scan_driver $net]
    if {$source eq ""} {
      return ""
    }
    set upstream [$source findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$source findITerm A]
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

# the net that feeds the first scan input of a chain, past the port's own buffers
proc scan_head_net {index} {
  set frontier [list [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [is_buffer_cell $inst]} {
        lappend frontier [[output_term $inst] getNet]
      }
    }
  }
  error "scan_in\[$index\] reaches no scan input"
}

# the pin that takes the last flop's output towards scan_out, behind the port's buffers
proc scan_tail_pin {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set pin $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [scan_driver $net]
    if {$source eq "" } {
      break
    }
    if {[is_scan_flop $source]} {
      return $pin
    }
    if {![is_buffer_cell $source]} {
      break
    }
    set pin [$source findITerm A]
    set net [$pin getNet]
  }
  error "scan_out\[$index\] is driven by no scan flop"
}

proc scan_output_net {inst} {
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$term getNet]
}

# buffers left driving nothing once their scan input has gone, up to a port's own net
proc remove_dead_buffers {net kept} {
  set removed 0
  while {$net ne "NULL" && ![dict exists $kept [$net getName]] && ![llength [$net getBTerms]]} {
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    set source [scan_driver $net]
    if {$loads || $source eq "" || ![is_buffer_cell $source]} {
      break
    }
    set upstream [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

proc order_scan_chains {strip_um sync_suffix chains} {
  set block [ord::get_db_block]
  set strip [expr {int($strip_um * [$block getDbUnitsPerMicron])}]

  # flops by clock, and by leaf within each clock
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend domains [scan_clock_port $inst] [list $leaf $inst]
    }
  }
  set indices [dict create]
  foreach entry $chains {
    lassign [split $entry :] index clock
    dict lappend indices $clock $index
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $indices $clock]} {
      error "scan flops on $clock, which has no chain"
    }
  }

  # chain ends before anything moves
  set heads [dict create]
  set tails [dict create]
  set kept [dict create]
  dict for {clock list} $indices {
    foreach index $list {
      set head [scan_head_net $index]
      dict set heads $index $head
      dict set kept [$head getName] 1
      dict set tails $index [scan_tail_pin $index]
    }
  }

  # every scan input off its net, and the buffers that only fed it
  set old_nets {}
  dict for {clock members} $domains {
    foreach member $members {
      set term [[lindex $member 1] findITerm SI]
      if {[$term getNet] ne "NULL"} {
        lappend old_nets [$term getNet]
      }
      $term disconnect
    }
  }
  dict for {index pin} $tails {
    $pin disconnect
  }
  set removed 0
  foreach net [lsort -unique $old_nets] {
    if {![catch {$net getName}]} {
      incr removed [remove_dead_buffers $net $kept]
    }
  }

  dict for {clock members} $domains {
    # leaves along a serpentine over vertical strips of the core, by their flops' centroid
    set leaves [dict create]
    foreach member $members {
      dict lappend leaves [lindex $member 0] [lindex $member 1]
    }
    set keyed {}
    dict for {leaf insts} $leaves {
      set sum_x 0
      set sum_y 0
      foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $insts]}]
      set y [expr {$sum_y / [llength $insts]}]
      set column [expr {$x / $strip}]
      set upward [expr {$column % 2 == 0}]
      lappend keyed [list $column [expr {$upward ? $y : -$y}] $x $upward $insts]
    }
    set order {}
    foreach leaf [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      set keyed_insts {}
      foreach inst [lindex $leaf 4] {
        lassign [$inst getLocation] x y
        lappend keyed_insts [list [expr {[lindex $leaf 3] ? $y : -$y}] $x $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed_insts]] {
        lappend order [lindex $item 2]
      }
    }

    # equal lengths within one flop
    set list [dict get $indices $clock]
    set count [llength $list]
    set total [llength $order]
    set start 0
    set number 0
    foreach index $list {
      set length [expr {$total / $count + ($number < $total % $count ? 1 : 0)}]
      set chain [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length
      incr number

      # a chain never ends on the first stage of a synchronizer
      for {set try 0} {$try < [llength $chain]} {incr try} {
        if {![string match "*$sync_suffix" [[lindex $chain end] getName]]} {
          break
        }
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
      }

      set previous [dict get $heads $index]
      set same 0
      set leaf ""
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
        set inst_leaf [[[$inst findITerm CLK] getNet] getName]
        if {$inst_leaf eq $leaf} {
          incr same
        }
        set leaf $inst_leaf
      }
      set tail [dict get $tails $index]
      $tail connect $previous
      puts "scan chain $index on $clock: [llength $chain] flops, [expr {[llength $chain] - 1 - $same}] links between leaves"
    }
  }
  puts "scan chains ordered on the tree, $removed buffers removed that fed only a scan input"
}
