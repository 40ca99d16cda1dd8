source $::env(TECH)
read_db $::env(INPUT)

# netlists, with and without fill, tap and decap
write_verilog $::env(PHYSICAL_NETLIST)
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(NETLIST)

# the top's grid makes supply pins only where its straps meet the die edge, so the straps
# on the named layer become pins too, for the bumps over them; the database is not written
if {$::env(STRAP_PINS) ne ""} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(STRAP_PINS)]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(STRAP_PINS)} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    if {$straps == 0} {
      error "no $::env(STRAP_PINS) strap on $name"
    }
    puts "$name: $straps straps on $::env(STRAP_PINS) made pins"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(LEF)
