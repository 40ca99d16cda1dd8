# self-test of the ECO's check for signal nets without a wire (unrouted.tcl): on a routed database
# it must find none, and once the wire of one routed net of two pins or more is destroyed, that net
# alone; the database is read and changed in memory only
source [file dirname [info script]]/unrouted.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

set found [unrouted_nets]
if {[llength $found]} {
  error "unrouted-self-test: the routed database $::env(INPUT) has [llength $found] signal nets without a wire:\
    [lmap net [lrange $found 0 9] {$net getName}]"
}

set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "unrouted-self-test: no routed signal net of two pins or more in $::env(INPUT)"
}
odb::dbWire_destroy [$victim getWire]

set found [unrouted_nets]
if {[llength $found] != 1 || [[lindex $found 0] getName] ne [$victim getName]} {
  error "unrouted-self-test: after the wire of [$victim getName] was destroyed the check found\
    [llength $found] nets: [lmap net [lrange $found 0 9] {$net getName}]"
}
puts "unrouted-self-test: [file tail [file dirname $::env(INPUT)]] has no signal net without a wire, and with the wire\
  of [$victim getName] destroyed the check finds that net alone"
