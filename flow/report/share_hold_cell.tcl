read_db $::env(INPUT)

# the first delay cell in front of a scan input alone gets a new functional load beside it, an
# inverter whose output drives nothing, so that the extraction still matches every other pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? [[$term getMTerm] getName] : [continue]}}]
  if {$loads ne "SI"} {
    continue
  }
  set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] hold_census_shared]
  [$load findITerm A] connect $output
  [$load findITerm Y] connect [odb::dbNet_create $block hold_census_shared_out]
  $load setLocation {*}[$inst getLocation]
  $load setPlacementStatus PLACED
  write_db $::env(OUTPUT)
  puts "[$inst getName] drives a scan input and [$load getName]/A"
  exit
}
error "no delay cell of a scan input alone in $::env(INPUT)"
