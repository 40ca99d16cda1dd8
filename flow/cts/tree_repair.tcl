# repairs of the tree builder's result at the top, ahead of the sink balancing; both procedures
# rest on trials on signoff-4's placed top, judged at global route (Clean build signoff-4, section What
# the top's clock tree shows)

# a copy of a clock buffer on the net that feeds it, which takes the given sinks ({term x y} each)
# and stands at their centroid; the tree repair below and the ECO's leaf split both make them
proc clock_copy {master input sinks name net_name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block $master $name]
  set copy_net [odb::dbNet_create $block $net_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink term x y
    $term disconnect
    $term connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $copy setPlacementStatus PLACED
  return $copy
}

# the tree builder's clock net repair can hang a register that lies far from its cluster on a buffer
# of its own beside the leaf, some 100 ps behind the other registers; such a register moves onto the
# nearest leaf of its clock port, and the repair buffers left without loads go
proc rehome_repair_sinks {leaves reach} {
  set block [ord::get_db_block]
  set flops [concat $::scan_flops $::synthesis_flops]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_master $inst $flops]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[is_master $buffer [tree_buffers]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [$clock getAvgXY] found x y
    lassign [$driver getAvgXY] found x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $reach * 1000} continue

    # the clock port above the repair buffers
    set upper $buffer
    while {![is_master $upper [tree_buffers]] && [string match BUF* [[$upper getMaster] getName]]} {
      set upper_driver [[[input_term $upper] getNet] getFirstOutput]
      if {$upper_driver eq "NULL"} break
      set upper [$upper_driver getInst]
    }
    if {![is_master $upper [tree_buffers]]} continue
    set port [ungated $upper]
    if {$port eq ""} continue

    set best ""
    foreach leaf $leaves {
      lassign $leaf output leaf_port
      if {$leaf_port ne $port} continue
      lassign [$output getAvgXY] found lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    $clock disconnect
    $clock connect [$best getNet]
    incr moved
    puts [format "register %s: from %s, %.1f um away, to %s, %.1f um away" [$inst getName] [$buffer getName] \
      [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}] [[$best getInst] getName] [expr {$best_distance / 1000.0}]]

    # repair buffers left without loads
    while {![is_master $buffer [tree_buffers]]} {
      set output [[output_term $buffer] getNet]
      if {[llength [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]} break
      set source [[input_term $buffer] getNet]
      puts "  [$buffer getName] removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set next [$source getFirstOutput]
      if {$next eq "NULL"} break
      set buffer [$next getInst]
    }
  }
  puts "$moved registers moved off repair buffers"
}

# the tree builder's upper nets can run far from their driver to their loads (signoff-4's top: 153 um of
# wire and 333 ps of slew at SS on placement estimates into seven leaves and two SRAM leaves); on such a
# net, the tree buffers beyond half its reach from the driver are cut into groups at gaps of more than
# the span limit along the longer side, and each group of them moves onto a copy of the root buffer at
# its centroid, driven from the same net; block pins and flops stay where the tree builder put them
proc split_slow_clock_nets {limit span} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_master [$driver getInst] [tree_buffers]]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} continue
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    set reach 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
      if {[is_master [$term getInst] [tree_buffers]]} {
        lappend loads [list $term $x $y]
      }
    }
    set far [lmap load $loads {expr {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0) > $reach / 2 ? $load : [continue]}}]
    if {![llength $far]} continue
    set xs [lmap load $far {lindex $load 1}]
    set ys [lmap load $far {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set groups {}
    set group {}
    set last ""
    foreach load [lsort -integer -index $axis $far] {
      if {$last ne "" && [lindex $load $axis] - $last > $span * 1000} {
        lappend groups $group
        set group {}
      }
      lappend group $load
      set last [lindex $load $axis]
    }
    lappend groups $group
    set index 0
    foreach group $groups {
      set name [regsub -all {\W} [$net getName] _]_far$index
      incr index
      clock_copy [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $net $group $name ${name}_net
      incr split
      puts [format "clock net %s: %.1f ps at its loads, %d of its tree buffers on %s" [$net getName] $worst [llength $group] $name]
    }
  }
  estimate_parasitics -placement
  puts "$split buffers on slow clock nets"
}

# a leaf whose sinks span more than the builder's cluster diameter gets a copy, which takes the sinks
# beyond the cut along the longer side that leaves the larger of the two spans shortest
proc split_wide_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![is_master $inst $::clock_buffers]} continue
    set output [[output_term $inst] getNet]
    set sinks {}
    set blocks 0
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks [list $term {*}[lrange [$term getAvgXY] 1 2]]
        if {[[$term getInst] isBlock]} {
          incr blocks
        }
      }
    }
    if {[llength $sinks] < 2 || $blocks} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $limit * 1000} continue
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set positions [lmap sink $sorted {lindex $sink $axis}]
    set count [llength $positions]
    set best ""
    for {set index 1} {$index < $count} {incr index} {
      set span [expr {max([lindex $positions $index-1] - [lindex $positions 0], [lindex $positions end] - [lindex $positions $index])}]
      if {$best eq "" || $span < $best} {
        set best $span
        set cut $index
      }
    }
    lassign [$inst getLocation] x0 y0
    set near [lrange $sorted 0 [expr {$cut - 1}]]
    set far [lrange $sorted $cut end]
    set origin [expr {$axis == 1 ? $x0 : $y0}]
    set near_mean [expr {[tcl::mathop::+ {*}[lmap sink $near {lindex $sink $axis}]] / double([llength $near])}]
    set far_mean [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink $axis}]] / double([llength $far])}]
    if {abs($near_mean - $origin) > abs($far_mean - $origin)} {
      lassign [list $far $near] near far
    }
    set name [$inst getName]_wide
    clock_copy [$inst getMaster] [[input_term $inst] getNet] $far $name [$output getName]_wide
    incr split
    puts [format "wide leaf %s: %.1f um, %d of %d sinks on %s" [$inst getName] [expr {($dx + $dy) / 1000.0}] [llength $far] [llength $sinks] $name]
  }
  estimate_parasitics -placement
  puts "$split wide leaves split"
}
