source [file dirname [info script]]/../floorplan/load.tcl

read_libraries $::env(CORNER)
read_db $::env(INPUT)
read_spef $::env(SPEF)

# as sign-off reads the constraints: the tree built, the mode from SIGNOFF_MODE, the
# port budgets against this corner's clock arrivals
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
