source $::env(TECH)

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(HANDOFF)

# the netlist against the kit's Liberty, and at the top the slice's view
foreach lib [concat $lib_files($corner) $macro_libs] {
  read_liberty $lib
}
if {$level ne $::env(SLICE)} {
  read_liberty $views/$::env(SLICE)/$::env(SLICE)_$corner.lib
}
read_verilog $views/$level/$level.v
link_design $level

# the level's own view has the netlist's ports, with the same directions; write_timing_model
# gives the supplies plain input pins, which the netlist leaves out
read_liberty $views/$level/${level}_$corner.lib
set view_pins {}
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
  if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
    lappend view_pins [list [get_name $pin] [get_property $pin direction]]
  }
}
set ports [lmap port [get_ports *] {list [get_name $port] [get_property $port direction]}]
set netlist_only [lmap port $ports {if {$port in $view_pins} continue; set port}]
set view_only [lmap pin $view_pins {if {$pin in $ports} continue; set pin}]
if {$netlist_only ne {} || $view_only ne {}} {
  error "${level}_$corner.lib and $level.v differ: [llength $netlist_only] ports only in the netlist\
    ([lrange $netlist_only 0 3]), [llength $view_only] only in the view ([lrange $view_only 0 3])"
}
puts "${level}_$corner.lib: [llength $view_pins] pins, as in the netlist"

# every loaded net annotated from the extraction; an input port that nothing reads has no wire
read_spef $views/$level/${level}_$corner.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
    count listed partial]} {
  error "report_parasitic_annotation printed no counts"
}
set unannotated {}
set unloaded {}
foreach driver [lmap line [split [string trim $listed] \n] {string trim $line}] {
  set net [expr {[get_ports -quiet $driver] ne "" ? [get_nets $driver] : [get_nets -of_objects [get_pins $driver]]}]
  if {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
      && [get_ports -quiet -of_objects $net -filter "direction == output"] eq ""} {
    lappend unloaded $driver
  } else {
    lappend unannotated $driver
  }
}
if {[llength $unannotated] + [llength $unloaded] != $count} {
  error "report_parasitic_annotation counted $count unannotated drivers and listed\
    [expr {[llength $unannotated] + [llength $unloaded]}]"
}
puts "[llength $unloaded] drivers without a load: $unloaded"
if {$unannotated ne {} || $partial > 0} {
  error "${level}_$corner.spef leaves [llength $unannotated] loaded nets unannotated\
    ([lrange $unannotated 0 3]) and $partial partly annotated"
}

# the written constraints, with the slack they give here, which is not judged
read_sdc $views/$level/${level}_$::env(MODE)_$corner.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
