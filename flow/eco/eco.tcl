source [file dirname [info script]]/../cts/corners.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl
source [file dirname [info script]]/../place/port_buffers.tcl

set ::clock_tree_built 1
read_db $::env(INPUT)
read_corners {SS FF}
set block [ord::get_db_block]

# timing from the routed wires, as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
set spef [file rootname $::env(OUTPUT)]_before.spef
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
file mkdir $::env(REPORTS)
report_corners "before the ECO"

# the cells as routed, to tell new and resized ones afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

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
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $changed] cells new or resized"
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the detailed router stopped on the kept wires of untouched nets after an incremental global
# route (checkConnectivity, signal 11), so every signal net is routed again from a new global route,
# unless the repair changed nothing
if {[llength $changed]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "$rerouted nets routed again"
  foreach layer [split $::env(GROUTE_ADJUSTMENTS) ,] {
    lassign [split $layer :] name adjustment
    set_global_routing_layer_adjustment $name $adjustment
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt -verbose
  set drc_report $::env(REPORTS)/5_3_eco_drc.rpt
  set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  set handle [open $drc_report]
  puts "[regexp -all -line {^\s*violation type:} [read $handle]] routing violations"
  close $handle
} else {
  puts "no cell changed, the routing stands"
}

filler_placement $::fill_cells
check_placement -verbose
global_connect
check_supply
write_db $::env(OUTPUT)
