source [file dirname [info script]]/../cts/corners.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl
source [file dirname [info script]]/../place/port_buffers.tcl
source [file dirname [info script]]/../report/clock_spread.tcl

set ::clock_tree_built 1
read_db $::env(INPUT)
read_corners {SS FF}
set block [ord::get_db_block]

# timing from the routed wires, as the final stage extracts them; the extractor rewrites each
# wire as a tree from its driver and drops the router's patches, and the detailed router then
# breaks the nets whose wires it keeps, so every wire is copied first and put back after
set routed_wires {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
set spef [file rootname $::env(OUTPUT)]_before.spef
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
file mkdir $::env(REPORTS)
report_corners "before the ECO"
$block destroyParasitics [$block getNets]
dict for {name copy} $routed_wires {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  $net setWireOrdered 0
}

# cells, connections and guides as routed, to tell changed nets afterwards
proc net_terms {net} {
  set terms [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  return [lsort [concat $terms [lmap term [$net getBTerms] {$term getName}]]]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_guides {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}
set connections [dict create]
set guides [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_terms $net]
  dict set guides [$net getName] [net_guides $net]
}

# global route of the edited nets only, on the guides that the routed wires follow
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

  # the largest buffer already: a copy of it takes the half of the sinks, split at the median
  # along the longer side of their box, whose centroid lies further from it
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
  lassign [$inst getLocation] x0 y0
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  set origin [expr {$axis == 1 ? $x0 : $y0}]
  set near_mean [expr {[tcl::mathop::+ {*}[lmap sink $near {lindex $sink $axis}]] / double([llength $near])}]
  set far_mean [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink $axis}]] / double([llength $far])}]
  if {abs($near_mean - $origin) > abs($far_mean - $origin)} {
    lassign [list $far $near] near far
  }
  set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  set copy_net [odb::dbNet_create $block [$output getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink term x y
    $term disconnect
    $term connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts "clock slew: $name split, [llength $far] of [llength $sinks] sinks on [$copy getName]"
}
# slew and capacitance first where the level asks for it; the top's routed nets broke the 320 ps
# slew limit on 21 pins at SS that global route parasitics had left within it
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}

# hold at FF and then setup at SS, with the hold cells only for hold
repair_hold $::env(ECO_HOLD_MARGIN) 0
# sizing and flavour swaps only, since a cloned gate or a new buffer lands where legalization
# finds room, which on the top put one 250 ps away from its loads
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_buffering -verbose

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] && \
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

# new wires for every net whose pins changed or moved: new, resized and moved cells, split nets,
# and pins that the repair swapped or reconnected
set edited_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set edited_cells $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set edited [expr {![dict exists $connections [$net getName]] || \
    [dict get $connections [$net getName]] ne [net_terms $net]}]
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
puts "[dict size $edited_cells] cells new, resized or moved, [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt -verbose

# the incremental global route may also move a net that crosses an overflowed edge, and that
# net is routed again too, so that every kept wire lies in its own guides
set kept_rules {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[dict get $guides [$net getName]] ne [net_guides $net]} {
    puts "[$net getName] has new guides, routed again"
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $net
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    dict set kept_rules [$net getName] [$net getNonDefaultRule]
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
set drc_report $::env(REPORTS)/5_3_eco_drc.rpt
if {[llength $rerouted]} {
  dict for {name rule} $kept_rules {
    [$block findNet $name] setNonDefaultRule NULL
  }
  if {[catch {route_details $drc_report} violations]} {
    puts "incremental route stopped: $violations"
    set violations -1
  } else {
    puts "$violations routing violations after the incremental route"
  }
  dict for {name rule} $kept_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }

  # whole reroute as the fallback
  if {$violations} {
    puts "incremental route not clean, every signal net routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt -verbose
    puts "[route_details $drc_report] routing violations after the whole reroute"
  }
} else {
  puts "no net changed, the routing stands"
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
report_clock_spread 5_3_eco SS
