# an output port whose net also feeds logic gets a buffer of its own, because the scan stitching
# ties the last flop of each chain straight to its scan_out port; the port keeps its net, so the
# netlist's port and net names agree, and the driver and loads move to a new net
proc buffer_shared_outputs {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $port_net eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [$port_net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {![llength $loads]} {
      continue
    }

    set name [regsub -all {\W} [$bterm getName] _]
    set net [odb::dbNet_create $block port_driver_$name]
    foreach term [$port_net getITerms] {
      $term disconnect
      $term connect $net
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[$bterm getName] buffered by [$buffer getName], [llength $loads] other loads"
    incr count
  }
  return $count
}
