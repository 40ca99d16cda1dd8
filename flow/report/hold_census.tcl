source $::env(TECH)
read_db $::env(DATABASE)
set output $::env(OUTPUT)
set mode $::env(MODE)
file mkdir $output

# hold cells: the hold-only masters, and any cell that hold repair named, since a later
# setup repair may have resized one to another buffer
set hold_masters {}
foreach cell $::hold_cells {
  if {[lsearch -exact $::signal_cells $cell] < 0} {
    lappend hold_masters $cell
  }
}
set block [ord::get_db_block]
set hold_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $hold_masters [[$inst getMaster] getName]] >= 0 || [regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_insts $inst
  }
}

# connections of every signal net, in a session of its own that reads no timing
if {$mode eq "netlist"} {
  set handle [open [file join $output netlist.tsv.part] w]
  puts $handle "# database $::env(DATABASE)"
  puts $handle "# hold masters $hold_masters"
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      puts $handle "M\t[$cell getName]\t[$cell getType]"
    }
  }
  foreach inst $hold_insts {
    puts $handle "H\t[$inst getName]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $handle "N\t[$net getName]"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      puts $handle "I\t[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      puts $handle "B\t[$bterm getName]\t[$bterm getIoType]"
    }
  }
  close $handle
  file rename -force [file join $output netlist.tsv.part] [file join $output netlist.tsv]
  puts "hold census: [llength $hold_insts] hold cells in $::env(DATABASE)"
  exit 0
}

set corner FF
foreach lib [concat $::lib_files($corner) $::macro_libs] {
  read_liberty $lib
}
if {$::env(LEVEL) ne $::env(SLICE)} {
  read_liberty [file join $::env(SLICE_VIEWS) $::env(SLICE)_$corner.lib]
}

# the stage's own parasitics, with ideal clocks before the tree as the flow's stages see them
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "3_place"}]
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
source [file join $::tech_dir layer_rc_$::env(LEVEL).tcl]
set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
switch $stage {
  3_place -
  4_cts {
    estimate_parasitics -placement
  }
  5_1_groute {
    estimate_parasitics -global_routing
  }
  6_final {
    read_spef $::env(SPEF)
    report_parasitic_annotation
  }
  default {
    error "no stage $stage"
  }
}

# the worst hold path to every endpoint, once for each edge at the endpoint, with the input pins so that
# each cell's own delay shows
foreach edge {rise fall} {
  set report [file join $output ${mode}_paths_$edge.rpt]
  report_checks -path_delay min_$edge -group_path_count 100000000 -endpoint_path_count 1 -fields {input_pin} \
    -digits 3 > $report.part
  file rename -force $report.part $report
}

# each hold cell's delay at the corner with the early derate, from its input's earliest arrival to its
# output's, rise and fall, after the reports have updated the timing; the worst path is read at each pin
# because the pin's arrival property gives none at some inputs that timed paths do reach (the top's hold
# cells behind its input ports)
proc earliest_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
  if {$path eq "NULL" || [catch {$path arrival} arrival] || abs($arrival) > 1e-6} {
    return ""
  }
  return [expr {$arrival * 1e12}]
}

set handle [open [file join $output ${mode}_cells.tsv.part] w]
puts $handle "# mode $mode stage $stage corner $corner database $::env(DATABASE)"
foreach inst $hold_insts {
  set input ""
  set output_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set input [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set output_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set delays {}
  foreach edge {rise fall} {
    set delay ""
    if {$input ne "" && $output_pin ne ""} {
      set from [earliest_arrival $input $edge]
      set to [earliest_arrival $output_pin $edge]
      if {$from ne "" && $to ne ""} {
        set delay [format %.3f [expr {$to - $from}]]
      }
    }
    lappend delays $delay
  }
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[join $delays \t]"
}
close $handle
file rename -force [file join $output ${mode}_cells.tsv.part] [file join $output ${mode}_cells.tsv]
puts "hold census: [llength $hold_insts] hold cells, mode $mode, stage $stage, corner $corner"
