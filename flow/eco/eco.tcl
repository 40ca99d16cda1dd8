source [file dirname [info script]]/../cts/corners.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl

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

# an output port that shares its net with logic gets a buffer of its own, because the scan
# stitching ties the last flop of each chain straight to its scan_out port
set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    continue
  }
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$bterm getName] buffered by [$buffer getName]"
}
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

  # the largest buffer already: a copy of it takes the sinks on the far side of the median
  # along the longer side of their box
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
  if {abs([lindex $near 0 $axis] - ($axis == 1 ? $x0 : $y0)) > abs([lindex $far end $axis] - ($axis == 1 ? $x0 : $y0))} {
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
repair_timing -setup -setup_margin 0 -verbose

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
if {![llength $changed]} {
  puts "no cell changed, the routing stands"
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  check_supply
  write_db $::env(OUTPUT)
  exit
}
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

filler_placement $::fill_cells
check_placement -verbose
global_connect
check_supply
write_db $::env(OUTPUT)
