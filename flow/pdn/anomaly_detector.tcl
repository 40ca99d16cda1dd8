add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps of each rail on a square grid, the two rails offset by half a pitch both ways; the
# rows put one row of each rail over the spine, and the columns are shifted from the die's centre
# so that a column of each rail stands near the key macros, which with the key table's registers
# draw the most current per area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set spine_centre [expr {[$core yMin] / double($dbu) + $::env(SPINE) / 2.0}]
proc first_bump {centre pitch pad} {
  return [expr {$centre - floor(($centre - $pad / 2) / $pitch) * $pitch}]
}
set bumps [open $::env(BUMPS) w]
foreach net {VDD VSS} shift {-0.25 0.25} {
  set first($net,x) [first_bump [expr {$width / 2 + $shift * $pitch + $::env(BUMP_COLUMN_SHIFT)}] $pitch $pad]
  set first($net,y) [first_bump [expr {$spine_centre + $shift * $pitch}] $pitch $pad]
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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die, over the slices too; the top routes little on M7, so they
# can stand close
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch $::env(M7_PITCH) -offset 1.08 -extend_to_boundary

# M8 and M9 carry power only: M9 straps of a rail across each column of its bumps, and M8
# pairs of the two rails at an even pitch, so that the spine's cells reach a strap of each
# rail within a few um on M7
set strap 1.6
proc offset {position origin pitch} {
  return [expr {fmod(fmod($position - $origin, $pitch) + $pitch, $pitch)}]
}
foreach net {VDD VSS} {
  foreach shift $::env(BUMP_STRAP_OFFSETS) {
    set x [expr {$first($net,x) + $shift - $strap / 2}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap -pitch $pitch \
      -offset [offset $x [expr {[$core xMin] / double($dbu)}] $pitch] -extend_to_boundary
  }
}
set mesh_pitch $::env(M8_PITCH)
add_pdn_stripe -grid core -layer M8 -width $strap -spacing [expr {$mesh_pitch / 2 - $strap}] -pitch $mesh_pitch \
  -offset [offset [expr {$first(VDD,y) - $strap / 2}] [expr {[$core yMin] / double($dbu)}] $mesh_pitch] -extend_to_boundary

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
if {$::env(MACRO_M5_PITCH) > 0} {
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_M5_PITCH) -offset 0.3
  add_pdn_connect -grid macros -layers {M5 M6}
}
add_pdn_connect -grid macros -layers {M4 M5}
