source $::env(TECH)
read_db $::env(INPUT)

source [file dirname [info script]]/$::env(LEVEL).tcl
pdngen

source [file dirname [info script]]/check_supply.tcl
check_supply -floorplanning
write_db $::env(OUTPUT)
