source $::env(TECH)

set level $::env(LEVEL)
set views $::env(HANDOFF)

# the Liberty views are read back in sessions of their own
suppress_message ORD 2011

# the netlist with its physical cells against the kit's LEF, and at the top the slice's abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level ne $::env(SLICE)} {
  read_lef $views/$::env(SLICE)/$::env(SLICE).lef
}
read_verilog $views/$level/$level.phys.v
link_design $level
set block [ord::get_db_block]
puts "$level.phys.v: [llength [$block getInsts]] instances linked"

# the level's own abstract has the netlist's ports, with the same directions
read_lef $views/$level/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$level.lef has no macro $level"
}
set ports [lmap bterm [$block getBTerms] {list [$bterm getName] [$bterm getIoType]}]
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
  } else {
    lappend pins [list [$mterm getName] [$mterm getIoType]]
  }
}
set netlist_only [lmap port $ports {if {$port in $pins} continue; set port}]
set lef_only [lmap pin $pins {if {$pin in $ports} continue; set pin}]
if {$netlist_only ne {} || $lef_only ne {}} {
  error "$level.lef and $level.phys.v differ: [llength $netlist_only] ports only in the netlist\
    ([lrange $netlist_only 0 3]), [llength $lef_only] only in the abstract ([lrange $lef_only 0 3])"
}

# each signal pin on the outline, counted by layer and edge
set width [$master getWidth]
set height [$master getHeight]
set placed {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      foreach edge {west south east north} touches [list [expr {[$box xMin] == 0}] [expr {[$box yMin] == 0}] \
          [expr {[$box xMax] == $width}] [expr {[$box yMax] == $height}]] {
        if {$touches} {
          lappend edges "$layer $edge"
        }
      }
    }
  }
  if {$edges eq {}} {
    error "pin [$mterm getName] of $level.lef has no shape on the outline"
  }
  foreach key [lsort -unique $edges] {
    dict incr placed $key
  }
}
puts [format "$level.lef: %.3f x %.3f um, %d signal pins" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] \
  [llength $pins]]
dict for {key count} $placed {
  puts "  $count pins on $key"
}

# supply pins of both rails on the level's top supply layer
foreach type {POWER GROUND} {
  set found 0
  foreach mterm $supplies {
    if {[$mterm getSigType] ne $type} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $::env(SUPPLY_LAYER)} {
          incr found
        }
      }
    }
  }
  if {$found == 0} {
    error "$level.lef has no $type pin on $::env(SUPPLY_LAYER)"
  }
  puts "  $type pin: $found shapes on $::env(SUPPLY_LAYER)"
}

# obstructions on every routing layer up to the level's top one
set top_layer [[ord::get_db_tech] findLayer [lindex [split $signal_layers($level) -] end]]
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top_layer getRoutingLevel]
      && [$layer getName] ni $blocked} {
    error "$level.lef has no obstruction on [$layer getName]"
  }
}
puts "  obstructions on [join [lsort -unique $blocked] { }]"
