add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps of each rail on a square grid, the two rails offset by half a pitch both ways, centred on the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
proc first_bump {centre pitch pad} {
  return [expr {$centre - floor(($centre - $pad / 2) / $pitch) * $pitch}]
}
set bumps [open $::env(BUMPS) w]
foreach net {VDD VSS} shift {-0.25 0.25} {
  set first($net,x) [first_bump [expr {$width / 2 + $shift * $pitch}] $pitch $pad]
  set first($net,y) [first_bump [expr {$height / 2 + $shift * $pitch}] $pitch $pad]
  for {set x $first($net,x)} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $first($net,y)} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      puts $bumps [format "%s %.3f %.3f" $net $x $y]
    }
  }
}
close $bumps

# spine: rails and M5 and M6 straps as in the slice, which the slices' obstructions cut back
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die, over the slices too
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.08 -extend_to_boundary

# M8 and M9 carry power only: two straps of a rail under each row and column of its bumps
set strap 1.6
set apart $::env(BUMP_STRAPS_APART)
set core [$block getCoreArea]
proc offset {position origin pitch} {
  return [expr {fmod(fmod($position - $origin, $pitch) + $pitch, $pitch)}]
}
foreach net {VDD VSS} {
  foreach side {-1 1} {
    set x [expr {$first($net,x) + $side * $apart / 2}]
    set y [expr {$first($net,y) + $side * $apart / 2}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap -pitch $pitch \
      -offset [offset $x [expr {[$core xMin] / double($dbu)}] $pitch] -extend_to_boundary
    add_pdn_stripe -grid core -layer M8 -nets $net -width $strap -pitch $pitch \
      -offset [offset $y [expr {[$core yMin] / double($dbu)}] $pitch] -extend_to_boundary
  }
}

# the kit's deck wants wider cut spacing than pdngen's default arrays on V6 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(SLICE) -orient {R0} -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# the macros' M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::macro_cells \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
