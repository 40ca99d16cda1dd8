source [file dirname [info script]]/../cts/corners.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl
source [file dirname [info script]]/../place/port_buffers.tcl
source [file dirname [info script]]/../report/clock_spread.tcl
source [file dirname [info script]]/../cts/tree_repair.tcl
source [file dirname [info script]]/unrouted.tcl

set ::clock_tree_built 1
read_db $::env(INPUT)
read_corners {SS FF}
set block [ord::get_db_block]

# timing from the routed wires, as the final stage extracts them; the extractor rewrites each
# wire as a tree from its driver and drops the router's patches, and the detailed router then
# breaks the nets whose wires it keeps, so every wire is copied first and put back after
define_process_corner -ext_model_index 0 X
proc extract_timing {spef} {
  set block [ord::get_db_block]
  set routed_wires {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set routed_wires [$net getName] $copy
    }
  }
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  $block destroyParasitics [$block getNets]
  dict for {name copy} $routed_wires {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
  set ::eco_spef $spef
  eco_parasitics
}

# the extraction over placement estimates, so that a net which a repair makes or splits gets an
# estimate of its own and the rest keep their extracted values
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner SS $::eco_spef
  read_spef -corner FF $::eco_spef
}

# cells, connections and guides as routed, to tell changed nets afterwards
proc net_terms {net} {
  set terms [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  return [lsort [concat $terms [lmap term [$net getBTerms] {$term getName}]]]
}
proc net_guides {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}
proc record_routing {} {
  set ::routed_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::routed_connections [dict create]
  set ::routed_guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::routed_connections [$net getName] [net_terms $net]
    dict set ::routed_guides [$net getName] [net_guides $net]
  }
}

# the kept wires of the clock roots drop their double-spacing rule while the router runs, since
# it applies the rule to them by the pins and rails and flags about 200 markers on the slice
proc route_details {drc_report} {
  set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $violations
}

# only new and resized cells move in legalization, and every net whose pins changed or moved is
# routed again: new, resized and moved cells, split nets, and pins that a repair swapped
proc route_edits {round} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed_cells $name] && [lindex [dict get $::routed_cells $name] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set edited_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed_cells $name] || [dict get $::routed_cells $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set edited_cells $name 1
    }
  }
  set unrouted [dict create]
  foreach net [unrouted_nets] {
    dict set unrouted [$net getName] 1
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set edited [expr {![dict exists $::routed_connections [$net getName]] || \
      [dict get $::routed_connections [$net getName]] ne [net_terms $net] || [dict exists $unrouted [$net getName]]}]
    foreach term [$net getITerms] {
      if {[dict exists $edited_cells [[$term getInst] getName]]} {
        set edited 1
      }
    }
    if {$edited} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $net
    }
  }
  puts "$round: [dict size $edited_cells] cells new, resized or moved, [llength $rerouted] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_${round}_congestion.rpt -verbose

  # the incremental global route may also move a net that crosses an overflowed edge, and that
  # net is routed again too, so that every kept wire lies in its own guides
  set kept_rules {}
  foreach net [unrouted_nets] {
    if {[lsearch -exact $rerouted $net] < 0} {
      puts "[$net getName] has no wire, routed again"
      lappend rerouted $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict get $::routed_guides [$net getName]] ne [net_guides $net]} {
      puts "[$net getName] has new guides, routed again"
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $net
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
      dict set kept_rules [$net getName] [$net getNonDefaultRule]
    }
  }

  set drc_report $::env(REPORTS)/5_3_eco_${round}_drc.rpt
  if {![llength $rerouted]} {
    puts "$round: no net changed, the routing stands"
    return
  }
  dict for {name rule} $kept_rules {
    [$block findNet $name] setNonDefaultRule NULL
  }
  if {[catch {route_details $drc_report} violations]} {
    puts "$round: incremental route stopped: $violations"
    set violations -1
  } else {
    puts "$round: $violations routing violations after the incremental route"
  }
  dict for {name rule} $kept_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }

  # whole reroute as the fallback
  if {$violations} {
    puts "$round: incremental route not clean, every signal net routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS)/5_3_eco_${round}_congestion.rpt -verbose
    puts "$round: [route_details $drc_report] routing violations after the whole reroute"
  }
}

# the flops of a leaf that follow each other in a scan chain, as runs in chain order
proc chain_runs {sinks} {
  set sink_of [dict create]
  foreach sink $sinks {
    dict set sink_of [[[lindex $sink 0] getInst] getName] $sink
  }
  set follower [dict create]
  foreach sink $sinks {
    set inst [[lindex $sink 0] getInst]
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    set source [[$scan_input getNet] getFirstOutput]
    while {$source ne "NULL" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$source ne "NULL" && [dict exists $sink_of [[$source getInst] getName]]} {
      dict set follower [[$source getInst] getName] [$inst getName]
    }
  }
  set followed [dict create]
  dict for {source name} $follower {
    dict set followed $name 1
  }
  set runs {}
  dict for {name sink} $sink_of {
    if {[dict exists $followed $name]} {
      continue
    }
    set run {}
    while {1} {
      lappend run [dict get $sink_of $name]
      if {![dict exists $follower $name]} {
        break
      }
      set name [dict get $follower $name]
    }
    lappend runs $run
  }
  return $runs
}

set spef [file rootname $::env(OUTPUT)]_before.spef
extract_timing $spef
file mkdir $::env(REPORTS)
report_corners "before the ECO"

# round one: ports, clock slew, slew and capacitance, and setup, with no hold repair
record_routing
remove_fillers
foreach layer [split $::env(GROUTE_ADJUSTMENTS) ,] {
  lassign [split $layer :] name adjustment
  set_global_routing_layer_adjustment $name $adjustment
}
global_route -start_incremental

# ports that the placement stage left sharing their net with logic
buffer_shared_outputs $::env(PORT_BUFFER)
global_connect

# sign-off holds clock pins to 60 ps at TT, which this session does not load; a clock buffer
# whose sinks see more than the level's limit at SS is swapped for the next larger one
set slow_buffers {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set slow_buffers [[$driver getInst] getName] [$driver getInst]
  }
}
dict for {name inst} $slow_buffers {
  set index [lsearch -exact $::clock_buffers [[$inst getMaster] getName]]
  if {$index < 0} {
    continue
  }
  if {$index < [llength $::clock_buffers] - 1} {
    set master [lindex $::clock_buffers [expr {$index + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "clock slew: $name now $master"
    continue
  }

  # the largest buffer already: a copy of it takes part of the sinks, split along the longer side
  # of their box, the part whose centroid lies further from it
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [list $term {*}[lrange [$term getAvgXY] 1 2]]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  # the cut along that side that leaves the shorter of the two spans at its longest, which is the
  # median for evenly spread sinks and the gap between two clusters of them
  set sorted [lsort -integer -index $axis $sinks]
  set positions [lmap sink $sorted {lindex $sink $axis}]
  set count [llength $positions]
  set cut [expr {$count / 2}]
  set best ""
  for {set index 1} {$index < $count} {incr index} {
    set span [expr {max([lindex $positions $index-1] - [lindex $positions 0], \
      [lindex $positions end] - [lindex $positions $index])}]
    if {$best eq "" || $span < $best || ($span == $best && abs($index - $count / 2) < abs($cut - $count / 2))} {
      set best $span
      set cut $index
    }
  }
  set near [lrange $sorted 0 [expr {$cut - 1}]]
  set far [lrange $sorted $cut end]

  # chain neighbours that the cut puts on two halves; the hold round repairs their links on its
  # extraction, since keeping whole runs together left sinks 170 um apart on one buffer
  set far_names [dict create]
  foreach sink $far {
    dict set far_names [[[lindex $sink 0] getInst] getName] 1
  }
  set broken 0
  foreach run [chain_runs $sinks] {
    set previous ""
    foreach sink $run {
      set side [dict exists $far_names [[[lindex $sink 0] getInst] getName]]
      if {$previous ne "" && $previous != $side} {
        incr broken
      }
      set previous $side
    }
  }
  lassign [$inst getLocation] x0 y0
  set origin [expr {$axis == 1 ? $x0 : $y0}]
  set near_mean [expr {[tcl::mathop::+ {*}[lmap sink $near {lindex $sink $axis}]] / double([llength $near])}]
  set far_mean [expr {[llength $far] ? [tcl::mathop::+ {*}[lmap sink $far {lindex $sink $axis}]] / double([llength $far]) : $origin}]
  if {abs($near_mean - $origin) > abs($far_mean - $origin)} {
    lassign [list $far $near] near far
  }
  set copy [clock_copy [$inst getMaster] $input $far ${name}_split [$output getName]_split]
  puts "clock slew: $name split, [llength $far] of [llength $sinks] sinks on [$copy getName], $broken scan links across it"
}
# the edits above change nets outside the resizer, which stops on them (EST-0104) until they
# have an estimate of their own
eco_parasitics

# slew and capacitance first where the level asks for it; the top's routed nets broke the 320 ps
# slew limit on 21 pins at SS that global route parasitics had left within it
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}

# sizing and flavour swaps only, since a cloned gate or a new buffer lands where legalization
# finds room, which on the top put one 250 ps away from its loads
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_buffering -verbose
route_edits setup

# round two: hold last, on the extraction of round one's routes, since setup sizing shortens
# paths
extract_timing [file rootname $::env(OUTPUT)]_setup.spef
report_corners "after the setup round"
record_routing
global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) 0 hold_eco {} eco_parasitics
route_edits hold

# more hold rounds, each on the extraction of the one before, while the target is missed: a round
# repairs its new cells' nets on placement estimates, and its routes move neighbours (signoff-4's
# top: +10.0 ps estimated after its one round, +6.0 ps extracted, at a log SRAM's data input)
for {set round 2} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  extract_timing [file rootname $::env(OUTPUT)]_hold[expr {$round - 1}].spef
  set hold_wns [corner_slack FF min]
  if {$hold_wns >= $::env(ECO_HOLD_MARGIN)} {
    break
  }
  report_corners "after hold round [expr {$round - 1}]"
  record_routing
  global_route -start_incremental
  repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) 0 hold_eco$round {} eco_parasitics
  route_edits hold$round
}

# a net left without its wire is an open in the layout
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wire after the ECO: [lmap net [lrange $unrouted 0 9] {$net getName}]"
}

filler_placement $::fill_cells
check_placement -verbose
global_connect
check_supply

write_db $::env(OUTPUT)

# timing of the written database, extracted as at the start once it is written
extract_parasitics -ext_model_file $::rcx_rules
set spef [file rootname $::env(OUTPUT)]_after.spef
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
report_corners "after the ECO"
set hold_wns [corner_slack FF min]
puts [format "ECO hold target of %s ps %s: hold WNS %.1f ps at FF" $::env(ECO_HOLD_MARGIN) \
  [expr {$hold_wns >= $::env(ECO_HOLD_MARGIN) ? "met" : "missed"}] $hold_wns]
report_clock_spread 5_3_eco SS
