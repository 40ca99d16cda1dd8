source [file dirname [info script]]/load.tcl

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
if {$::env(LEVEL) ne $::env(SLICE)} {
  read_lef [file join $::env(SLICE_VIEWS) $::env(SLICE).lef]
}
read_libraries SS
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

read_sdc $::env(SDC)
source $::env(CONSTRAINT_CHECK)

# areas from the netlist
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# macro pins sit on their layer's tracks only when the macro edge is on that pitch
set pin_pitch [expr {[[$tech findLayer $::env(MACRO_PIN_LAYER)] getPitch] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# core size
if {$::env(LEVEL) eq $::env(SLICE)} {
  set hold_master [[ord::get_db] findMaster $::env(HOLD_BUFFER_CELL)]
  set hold_area [expr {$::env(HOLD_BUFFERS) * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
  set planned_area [expr {$cell_area + $hold_area + $macro_area}]
  set core_area [expr {$planned_area / ($::env(UTILIZATION) / 100.0 - $::env(TAP_SHARE) / 100.0)}]

  # the slice is as tall as the top's outline needs, with four slices side by side over the spine,
  # and at least as tall as its two equal macro stacks over the south band
  set handle [open [file join [file dirname [info script]] $::env(TOP).cfg]]
  set top [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+)=(.*)$} $line -> key value]} {
      dict set top $key $value
    }
  }
  close $handle
  set aspect [dict get $top ASPECT]
  set beside [expr {3 * [dict get $top CHANNEL] + 2 * [dict get $top MARGIN]}]
  set below [expr {$::env(PIN_MARGIN) + $::env(NORTH_MARGIN) + [dict get $top SPINE] + 2 * [dict get $top MARGIN]}]
  set b [expr {$aspect * $below - $beside}]
  set outline_height [expr {(-$b + sqrt($b * $b + 16 * $aspect * $core_area)) / (2 * $aspect)}]
  set stack 0.0
  foreach inst $macros {
    set stack [expr {$stack + [[$inst getMaster] getHeight] / double($dbu) / 2}]
  }
  # and the gaps between the stacked macros
  set stack [expr {$stack + ([llength $macros] / 2 - 1) * $::env(MACRO_GAP)}]

  # macros flush with the north edge of the core; the core stops short of the die in the north,
  # because the last rail would stick out of it
  set core_y0 $::env(PIN_MARGIN)
  set core_height [snap_up [expr {max($outline_height, $stack + $::env(SOUTH_BAND))}] $row_height]
  while {![on_grid [expr {$core_y0 + $core_height}] $pin_pitch]} {
    set core_height [expr {$core_height + $row_height}]
  }
  set core_width [snap_up [expr {$core_area / $core_height}] $site_width]

  set die [list 0 0 $core_width [expr {$core_y0 + $core_height + $::env(NORTH_MARGIN)}]]
  set core [list 0 $core_y0 $core_width [expr {$core_y0 + $core_height}]]
  puts [format "cells %.0f um2, hold allowance %.0f um2, macros %.0f um2, south band %.1f um" \
    $cell_area $hold_area $macro_area [expr {$core_height - $stack}]]
} else {
  # a row of slices along the north side over the spine, die at the given aspect ratio unless the row is wider
  set slice [[ord::get_db] findMaster $::env(SLICE)]
  set slice_height [expr {[$slice getHeight] / double($dbu)}]
  set margin $::env(MARGIN)
  set core_height [snap_up [expr {$slice_height + $::env(SPINE)}] $row_height]
  set die_height [expr {$core_height + 2 * $margin}]
  set slice_width [expr {[$slice getWidth] / double($dbu)}]
  set row_width [expr {4 * $slice_width + 3 * $::env(CHANNEL)}]
  set core_width [snap_up [expr {max($::env(ASPECT) * $die_height - 2 * $margin, $row_width)}] $site_width]

  set die [list 0 0 [expr {$core_width + 2 * $margin}] $die_height]
  set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  puts [format "cells %.0f um2, macros and slices %.0f um2" $cell_area $macro_area]
}

initialize_floorplan -die_area $die -core_area $core -site $::env(SITE)
source $::env(MAKE_TRACKS)

# each scan input takes its own flop's output until the chains are stitched by location after global
# placement, so that no tie cell is placed for it and every scan input stays a constrained endpoint
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set looped 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::scan_flops [[$inst getMaster] getName]] < 0} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq "NULL" || ![tied [$scan_input getNet]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_qn]
  }
  $scan_input disconnect
  $scan_input connect [$output getNet]
  incr looped
}
puts "$looped scan inputs on their own flop until the chains are stitched"

# one tie cell for each load
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins */[lsearch -inline $::tie_cells TIELO*]/L] 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins */[lsearch -inline $::tie_cells TIEHI*]/H] 0]
set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))

report_design_area
write_db $::env(OUTPUT)
